# ==============================================================================
# eco2_registers.txt
# Registers and sensor input that ECO 2 edits
# ==============================================================================

# Flush after rst_n
new     u_sensor_interface.flushing
changed u_sensor_interface.converting
changed u_sensor_interface.request_seen
macro   u_thermal_sensor/start

# Merge loop into every CTU but the first of a picture
changed u_merge_builder.merge_loop_strobe
changed u_merge_builder.merge_loop_cycles[0]
changed u_merge_builder.merge_loop_cycles[1]
changed u_merge_builder.merge_loop_cycles[2]
changed u_merge_builder.merge_loop_cycles[3]
changed u_merge_builder.merge_loop_cycles[4]
changed u_merge_builder.merge_loop_cycles[5]
changed u_merge_builder.merge_loop_cycles[6]
changed u_merge_builder.merge_loop_cycles[7]
