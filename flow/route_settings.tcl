# Settings of the stages after resize. They are kept apart from settings.tcl,
# whose hash every earlier stage carries, so that a change here reruns only the
# clock tree and the stages after it.

# WIRE PARASITICS
# Per-layer wire capacitance (fF/um) and resistance (kohm/um), and via
# resistance (kohm), fitted by scripts/rc_fit.py to the extraction of this
# design's two-pass route with the kit's rules (runs/27_rc_correlation.rst).
# The platform's figures put M4, M6 and M7 21 to 27% low in capacitance, so
# repair after the tree saw the long nets of the setup paths too fast.
set fitted_layer_rc {
  M2 0.2037 0.02972
  M3 0.1662 0.03128
  M4 0.2284 0.01802
  M5 0.1964 0.01898
  M6 0.2245 0.01187
  M7 0.1846 0.01251
}
set fitted_via_resistance {V1 0.01744 V2 0.01776 V3 0.01772 V4 0.01225 V5 0.01222 V6 0.00858}
set fitted_signal_rc {0.2256 0.0305}   ;# per um of Steiner length, for placement estimates

# CLOCK TREE
set clock_wire_layer M5          ;# clock wires estimated at M5's fitted 19 ohm/um, not the platform's 51
set spine_buffer BUFx16f_ASAP7_75t_SL
set spine_step 80.0              ;# um between spine buffers, from clk_core to the core centre
set spine_layers {M6 M7}
set spine_ndr_spacing 0.064      ;# double spacing; the kit has no double width on M6 and M7 (M6.W.3, M7.W.3)
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}  ;# SLVT, the shortest insertion delay
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_buffer BUFx12f_ASAP7_75t_SL  ;# drives the SRAM's 25 fF clock pin
set clock_gate_master ICGx4_ASAP7_75t_SL    ;# the synthesized ICGx1 can't drive a tree's top wire
set clock_wire_max 90.0          ;# um, longer clock wires get a buffer after the SRAMs are hung; the spine's 78 um steps stay whole
set free_branch_buffer BUFx12f_ASAP7_75t_SL  ;# head of the free registers' branch, beside the unit gates
set sram_lead 85.0               ;# ps by which an SRAM's clock leads its earliest launching register in the flow's view, 47 to 75 at FF alone
set sram_lead_passes 6
set bypass_delay_cell BUFx2_ASAP7_75t_R  ;# on the divider mux's bypass input, standing for the divider's flop and inverter
set bypass_delay_count 4
set hold_margin 10               ;# ps
set cts_setup_margin 10          ;# ps

# DETAILED ROUTE
set droute_end_iteration 64

# FINISH
# No decap after routing, whose M1 can break spacing to wires. Each flavour
# needs its own fillers, whose implant matches the cells beside them.
set filler_masters {}
foreach flavour {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_masters [concat TAPCELL_ASAP7_75t_R $filler_masters]
