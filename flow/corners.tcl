#------------------------------------------------------------------------------
# corners.tcl
# Liberty views of the slow and fast corners
#------------------------------------------------------------------------------

define_corners slow fast

read_liberty -corner slow $slow_lib
foreach lib $sram_slow_lib { read_liberty -corner slow $lib }

read_liberty -corner fast $fast_lib
foreach lib $sram_fast_lib { read_liberty -corner fast $lib }
