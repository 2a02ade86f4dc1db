yosys -import

# The Makefile names the output folder.
set build $::env(ASIC_BUILD)

set core [lsort [glob rtl/core/*.sv]]
set packages {rtl/core/packer_pkg.sv rtl/core/link_pkg.sv}
foreach package $packages { set core [lsearch -all -inline -not -exact $core $package] }
set sources [concat $packages $core [lsort [glob rtl/wrap/asic/*.sv]]]

read_slang {*}$sources --top packer_core
hierarchy -check -top packer_core

# Generic gates, macros kept as black boxes
synth -top packer_core -flatten
tee -o $build/stat.txt stat
