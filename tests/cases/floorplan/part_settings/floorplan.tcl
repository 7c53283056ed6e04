# Partition case floorplan

set macro_halo 2.0
