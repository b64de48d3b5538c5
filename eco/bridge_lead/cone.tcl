# The head start sets bits 0 and 2 of the make-up count outside a bridge, where their released next
# state is 0, so each register takes the OR of that next state and the inverted bridge flag,
# the output of _3010_ behind the AND of the release and no lane aligned.
set cone_cells {
  {bridge_lead_cell0 sky130_fd_sc_hd__or2_1 {A {input:next_0} B {input:no_bridge} X {bridge_lead_net0}}}
  {bridge_lead_cell1 sky130_fd_sc_hd__or2_1 {A {input:next_2} B {input:no_bridge} X {bridge_lead_net1}}}
}
set cone_inputs {
  {{input:next_0} register {u_receive.deskew._3505_} {Y}}
  {{input:next_2} register {u_receive.deskew._3485_} {Y}}
  {{input:no_bridge} register {_3010_} {Y}}
}
set cone_outputs {
  {{u_receive.deskew.make_up[0]$_DFFE_PP0P_} D {bridge_lead_net0}}
  {{u_receive.deskew.make_up[2]$_DFFE_PP0P_} D {bridge_lead_net1}}
}
