# ============================================================================
# cts_pre.tcl -- clock wire model, macro clock pins held off the tree
# ============================================================================

source $::env(RKB_FLOW)/clock_taps.tcl
source $::env(RKB_FLOW)/clock_tree.tcl

# macro clock buffer and its delay with its input wire at the slow corner
# (run R1 placed the macro pins 30 to 50 ps late with 22 ps)
set ::rkb_macro_clock_buffer    BUFx4_ASAP7_75t_L
set ::rkb_macro_clock_buffer_ps 55.0

# The platform's clock wire estimate (51 ohm/um) is for thin layers; the
# tree's upper levels run on M6 and M7.
set_wire_rc -clock -layer M6

# The tree builder would give the macros a tree of their own, balanced apart
# from the flops. Their clock pins are taken off here and attached by
# cts_post.tcl at the taps that give the offsets of the skew schedule.
detach_macro_clock_pins
insert_root_buffers BUFx24_ASAP7_75t_SL
resize_clock_gates ICGx1_ASAP7_75t_R ICGx3_ASAP7_75t_SL

# Leaf clusters with the clock gates copied into them, and a trunk of equal
# fanout above. The flow's tree builder would buffer these trees again, so
# its call is replaced for this stage.
foreach clock $::rkb_clocks {
  build_clock_tree $clock
}
rename clock_tree_synthesis rkb_unused_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  utl::info FLW 952 "Clock trees built by the flow's own script; the tree builder is not run."
}
