#------------------------------------------------------------------------------
# netlist_unreset.sed
# dec_valid flop of a netlist left without its reset
#------------------------------------------------------------------------------

# The output register of dec_valid gets its RESET_B tied high.
/u_output\.dec_valid\$_/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
