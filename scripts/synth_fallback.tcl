yosys -import

# FALLBACK_BUILD names the output folder
set build $::env(FALLBACK_BUILD)

set sources {
  rtl/core/packer_pkg.sv
  rtl/shell/cdc_sync.sv
  rtl/shell/cdc_pointers.sv
  rtl/shell/cdc_fifo.sv
  rtl/shell/clock_reset_domain.sv
  rtl/shell/host_bridge_pins.sv
  rtl/shell/host_bridge_port.sv
  rtl/shell/host_bridge_decoder.sv
  rtl/shell/host_bridge_encoder.sv
  rtl/shell/host_bridge.sv
  rtl/shell/flash_access.sv
  rtl/shell/config_flash.sv
  rtl/shell/top_cells.sv
  rtl/fallback/top_fallback.sv
}

# Vendor cells read by slang too, as black boxes with their parameters
set cells [file join [lindex [exec yosys-config --datdir] 0] ecp5 cells_bb.v]
read_slang $cells {*}$sources --top top_fallback --empty-blackboxes
hierarchy -check -top top_fallback

synth_ecp5 -nowidelut -top top_fallback -json $build/top_fallback.json
tee -o $build/stat.txt stat
