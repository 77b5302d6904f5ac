# FLOPS
# Spare flops that hold FREE_LOW_MARK, bit i as mark_i.
set eco_flops {mark_0 mark_1 mark_2 mark_3 mark_4 mark_5}

# TAPS
# The patch is made at the D pins of the read register misc_read, beside the old read mux,
# which stays. Flops have only an inverted output, so the taps of the access registers, the
# free count and the mark are inverted. signal {qn INSTANCE} is a flop's QN net, and
# signal {d INSTANCE} the net now on its D pin.
set eco_taps {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend eco_taps addr_n$bit [list qn "u_reg_bridge.acc_addr\[$bit\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend eco_taps wdata_n$bit [list qn "u_reg_bridge.acc_wdata\[$bit\]\$_DFFE_PP_"]
  lappend eco_taps count_n$bit [list qn "u_zone_alloc.free_count\[$bit\]\$_SDFFE_PP0P_"]
  lappend eco_taps mark_n$bit [list qn @mark_$bit]
}
lappend eco_taps valid_n {qn "u_reg_bridge.acc_valid$_SDFF_PP0_"}
lappend eco_taps write_n {qn "u_reg_bridge.acc_write$_DFFE_PP_"}
# The core reset is the OR of the two synchronizers' outputs, and a buffer tree carries it
# across the block. signal {or_tree A B} is the net of that tree nearest the patch, so that
# no patch gate drives the reset across the block.
lappend eco_taps rst {or_tree "u_rst_sync.stage3$_DFF_P_" "u_por_sync.stage3$_DFF_P_"}
foreach bit {0 1 2 3 4 5 7} {
  lappend eco_taps read_old$bit [list d "u_regs.misc_read\[$bit\]\$_DFF_P_"]
}

# GATES
# name kind {pin signal ...}; the gate drives the net of its name.
set eco_gates {
  x1        NOR2  {A addr_n3 B addr_n1}
  x1_n      INV   {A x1}
  x2        NAND2 {A addr_n2 B addr_n0}
  is_a      NOR2  {A x1_n B x2}
  high_2    NAND2 {A addr_n3 B addr_n2}
  low_3     NOR2  {A addr_n1 B addr_n0}
  low_3_n   INV   {A low_3}
  is_3      NOR2  {A high_2 B low_3_n}
  low_0     NAND2 {A addr_n1 B addr_n0}
  is_0      NOR2  {A high_2 B low_0}

  h98       NAND2 {A addr_n9 B addr_n8}
  h76       NAND2 {A addr_n7 B addr_n6}
  h54       NAND2 {A addr_n5 B addr_n4}
  h9_6      NOR2  {A h98 B h76}
  valid_wr  NOR2  {A valid_n B write_n}
  h5_0      NOR2  {A h54 B x2}
  wr_p      NAND2 {A h9_6 B valid_wr}
  wr_q      NAND2 {A h5_0 B x1}
  wr        NOR2  {A wr_p B wr_q}
  wr_n      INV   {A wr}
  load      NOR2  {A wr_n B rst}
  keep      NOR2  {A wr B rst}
}

# The mark: reset to 4, written from the data, or kept. The select gives 1 in reset, which is
# the reset value of bit 2 alone; the other bits flip it with rst. Each bit has one inverter
# for the compare and one for the read, so that no x1 inverter drives three loads.
for {set bit 0} {$bit < 6} {incr bit} {
  lappend eco_gates sel$bit AOI22 [list A1 load A2 wdata_n$bit B1 keep B2 mark_n$bit]
  if {$bit != 2} {
    lappend eco_gates next$bit XOR2 [list A sel$bit B rst]
  }
  lappend eco_gates mark$bit INV [list A mark_n$bit]
  lappend eco_gates mark_read$bit INV [list A mark_n$bit]
}

# FREE_COUNT at most FREE_LOW_MARK, from bit 0 up: each bit's result is the majority of its
# count bit inverted, its mark bit and the result below.
lappend eco_gates less_n0 NOR2 {A count_n0 B mark0}
lappend eco_gates le0 INV {A less_n0}
# Bits 2 and 4 take the dual form, NOR2 of NOR2 and AOI21, so that two bits of the compare
# can share a cluster, which holds one OAI21 and one AOI21.
for {set bit 1} {$bit < 6} {incr bit} {
  set below le[expr {$bit - 1}]
  if {$bit == 2 || $bit == 4} {
    lappend eco_gates both$bit NOR2 [list A count_n$bit B mark$bit]
    lappend eco_gates either$bit AOI21 [list A1 count_n$bit A2 mark$bit B $below]
    lappend eco_gates le$bit NOR2 [list A both$bit B either$bit]
  } else {
    lappend eco_gates both$bit NAND2 [list A count_n$bit B mark$bit]
    lappend eco_gates either$bit OAI21 [list A1 count_n$bit A2 mark$bit B $below]
    lappend eco_gates le$bit NAND2 [list A both$bit B either$bit]
  }
}

# Read data: the mark at 0x00A on bits 5:0, FREE_LOW on bit 7 of STATUS, and ID's low byte
# from 01 to 02 on bits 1:0.
for {set bit 0} {$bit < 6} {incr bit} {
  lappend eco_gates keep_n$bit AOI21 [list A1 is_a A2 mark_read$bit B read_old$bit]
}
lappend eco_gates read0 NOR2 {A is_0 B keep_n0}
lappend eco_gates read1 OAI21 {A1 high_2 A2 low_0 B keep_n1}
for {set bit 2} {$bit < 6} {incr bit} {
  lappend eco_gates read$bit INV [list A keep_n$bit]
}
lappend eco_gates keep_n7 AOI21 {A1 is_3 A2 le5 B read_old7}
lappend eco_gates read7 INV {A keep_n7}

# SINKS
# {d INSTANCE} signal: the D pin takes the signal. Clones of a misc_read bit follow it.
set eco_sinks {}
foreach bit {0 1 2 3 4 5 7} {
  lappend eco_sinks [list d "u_regs.misc_read\[$bit\]\$_DFF_P_"] read$bit
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend eco_sinks [list d @mark_$bit] [expr {$bit == 2 ? "sel2" : "next$bit"}]
}
