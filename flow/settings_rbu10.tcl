# THREADS
# The ten-lane level runs beside the eight-lane one, so it takes six of the machine's threads. Its results
# repeat exactly at this count only.
set threads 6
