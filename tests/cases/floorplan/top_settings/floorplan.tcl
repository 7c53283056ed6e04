# Top case floorplan

set channel 10.0
set macro_halo 2.0
