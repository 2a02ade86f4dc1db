yosys -import

# FOUR_STATE_BUILD names the output folder
set build $::env(FOUR_STATE_BUILD)

set core [lsort [glob rtl/core/*.sv]]
set packages {rtl/core/packer_pkg.sv rtl/core/link_pkg.sv}
foreach package $packages { set core [lsearch -all -inline -not -exact $core $package] }
set sources [concat $packages $core [lsort [glob rtl/wrap/fpga/*.sv]] [lsort [glob rtl/shell/*.sv]]]

# Vendor cells stay black boxes, and Icarus takes them from tb/primitives
set cells [file join [lindex [exec yosys-config --datdir] 0] ecp5 cells_bb.v]
read_slang $cells {*}$sources --top top --empty-blackboxes --no-proc --ignore-assertions
hierarchy -check -top top

# Icarus cannot take a bitwise multiplexer cell, so it becomes gates
bwmuxmap
write_verilog -noattr $build/top.v
