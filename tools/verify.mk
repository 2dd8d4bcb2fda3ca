# the simulator's command line for the project's own four-state checks
SIM_FOUR_STATE := poppy sim --timescale 1ns/1ps --threads 2
