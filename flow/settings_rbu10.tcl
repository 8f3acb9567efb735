# THREADS
# The ten-lane level runs beside the eight-lane one, so it takes six of the machine's threads. Its results
# repeat exactly at this count only.
set threads 6

# PLACEMENT
# With ten lanes the timing-driven placer pulled much of each lane's read pipeline (read data, syndromes,
# correction and restore buffer) into the taller middle band, across the log field from the lane's restore
# ports, so that the pipeline's clock gates fed registers on both sides of the field. The read data, tag and
# syndrome registers and their clock gates are held in a fence at the bottom of the lane's north slice through
# the global placements, and the rest of the pipeline follows them, as the eight-lane placement had it unasked.
set lane_fence_registers {u_capture.* u_log.data* u_log.tag* u_log.syndrome* u_log.u_data_gate.* u_log.u_syndrome_gate.*}
set lane_fence_depth 12.0
