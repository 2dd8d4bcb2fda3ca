read_db $::env(LPM_ODB)

# the block owns every layer that it uses over its whole area, pins aside: its signals take M7 and its
# bump-fed grid M8 and M9, so the die reaches it at its edge pins and its bumps alone
write_abstract_lef -bloat_occupied_layers $::env(LPM_LEF)
