yosys -import

# The Makefile names the output folder.
set build $::env(SYNTH_BUILD)

set core [lsort [glob rtl/core/*.sv]]
set packages {rtl/core/packer_pkg.sv rtl/core/link_pkg.sv}
foreach package $packages { set core [lsearch -all -inline -not -exact $core $package] }
set sources [concat $packages $core [lsort [glob rtl/wrap/fpga/*.sv]] [lsort [glob rtl/shell/*.sv]]]

# Vendor cells read by slang too, as black boxes with their parameters
set cells [file join [lindex [exec yosys-config --datdir] 0] ecp5 cells_bb.v]
read_slang $cells {*}$sources --top top --empty-blackboxes --best-effort-hierarchy
hierarchy -check -top top

# KEPT COPIES
# A register declared with keep is one of several copies of a signal (reset
# stages, the MAC RAM lanes' write stages). The attribute stays on the wire
# only, so its cell is marked too, or synthesis merges the copies.
setattr -set keep 1 */a:keep %ci1 */t:*dff* %i

# SEPARATE MAPPING
# The 125 MHz shell units are mapped as modules of their own, so their logic
# depth is chosen against their own paths and not the core's deepest one.
setattr -mod -set keep_hierarchy 1 rgmii_mac\$top.mac0 rgmii_mac\$top.mac1 lvds_link\$top.link clock_reset\$top.clocks

synth_ecp5 -nowidelut -top top

# One flat netlist, so cell names start with their unit's instance path
setattr -mod -unset keep_hierarchy *
flatten
opt_clean
write_json $build/top.json
tee -o $build/stat.txt stat
