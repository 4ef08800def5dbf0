# Lag compare of notch_filter at NOTCH_TAPS = 3 against a copy with one input bit held (yosys -c)

# Bit of the compare's A input, const0 or const1, and a folder for the cell list
set bit $::env(LAG_BIT)
set mode $::env(LAG_MODE)
set work $::env(LAG_WORK)
file mkdir $work

# The RTL as the mutant draw reads it
yosys read_slang --top notch_filter -G NOTCH_TAPS=3 -Irtl rtl/crocoite_pkg.sv rtl/notch_filter.sv rtl/mul_pipe.sv
yosys proc
yosys flatten
yosys opt_expr -mux_undef -mux_bool
yosys opt_clean
yosys opt_reduce -fine
yosys wreduce
yosys opt_expr -mux_undef -mux_bool
yosys opt_clean
yosys wreduce
yosys opt_clean

# The compare of line 42 that wreduce leaves with a 2-bit signed A (m = 1)
yosys select -assert-count 1 t:\$le a:src=*notch_filter.sv:42* %i r:A_WIDTH=2 %i
yosys tee -q -o $work/compare.txt select -list t:\$le a:src=*notch_filter.sv:42* %i r:A_WIDTH=2 %i
set list [open $work/compare.txt]
set cell [lindex [split [string trim [read $list]] /] end]
close $list
yosys log "lag compare: cell $cell, bit $bit of A held by $mode"

yosys copy notch_filter notch_filter_held
yosys mutate -mode $mode -module notch_filter_held -cell $cell -port A -portbit $bit

# Every output and register input of the two copies, registers paired by
# name. Register outputs stay free, so every input of the cone is covered.
yosys memory
yosys async2sync
yosys equiv_make notch_filter notch_filter_held equiv
yosys hierarchy -top equiv
yosys equiv_struct
yosys equiv_simple
yosys equiv_status -assert
yosys log "lag compare: bit $bit of A held by $mode changes no output or register"
