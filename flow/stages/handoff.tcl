# Hand-off constraints of a routed block

set block $::env(BLOCK)
set mode $::env(MODE)
set handoff $::env(HANDOFF)
set views $handoff/$block
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$block/setup.tcl

# Cells, SRAMs and hardened blocks
# The netlist holds tap cells, which only the LEF describes.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
foreach master $block_masters {
  read_lef $handoff/$master/$master.lef
}

# Timing views of this corner
# The SRAM views are typical-only, so every corner reads the same file. The sequential libraries are copies that
# leave out the condition on the clock gates' falling arc, so that the registers behind the gates, and with them
# the mean arrival that the port delays refer to, come out as sign-off times them (scripts/kit_liberty.py).
set corner $::env(CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set seq_dir $::env(LIBERTY)
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
foreach master $block_masters {
  read_liberty $handoff/$master/${master}_$corner.lib
}

# Routed netlist and its parasitics, as handed off
# The arrivals behind the reference pins are measured on the extracted wires, so the parasitics come first.
read_verilog $views/$block.v
link_design $block
read_spef $views/${block}_$corner.spef

# Constraints of this mode behind the built tree
set clock_tree_built 1
read_sdc constraints/$block.$mode.sdc
set_propagated_clock [all_clocks]

# Write them back as the timer holds them
# The port delays keep the reference pin, the register nearest the mean arrival at this corner. Registers with the
# same mean differ in their early and late arrivals by a few picoseconds, so each corner gets its own file.
set written $views/$block.$mode.$corner.sdc
write_sdc -no_timestamp -digits 4 $written
puts "handoff: wrote $written"
