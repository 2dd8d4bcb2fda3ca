# the switch side given 100 ps more outside the block than the specification allows
/^name = \["sw_\*"\]/,/^output_ns/s/^input_ns = \[0.0, 0.410\]/input_ns = [0.0, 0.510]/
