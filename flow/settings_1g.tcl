# Layout settings, 1 GHz grade

source flow/settings.tcl

# Constraints and skew schedule of the grade
set sdc_file constraints/ire_1g_func.sdc
set schedule_file flow/skew_schedule_1g.txt

# Clock trees: hold each scheduled macro to the plan, not only each group's
# mean, and keep the trial route up to date through every trial setting
set cts_tune_members 1
set schedule_members 1

# Charge the tuning with every macro's distance from its plan, beside the
# worst macro's, so that a trunk whose macros are not the worst still
# serves its own
set cts_member_spread 1

# Drive each clock's root net with a BUFx24, and give the macros' trunks a
# BUFx24 root of their own beside it. They tap the root level over long
# wires, and on the tree's own root net their inputs reach 100 ps of slew at
# SS.
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_macro_root BUFx24_ASAP7_75t_L

# Put a BUFx12f beside each clock pin once the trunks are tuned, so that a
# pin loads one cell over a short wire, as the timing models can show it
set cts_pin_buffer BUFx12f_ASAP7_75t_L

# Slew bound of the trunk and macro buffers in the tuning, at the worst
# corner, with a margin under the constraints' 100 ps
set cts_clock_slew 90

# Spare cells. A group holds the gates, two scan flip-flops and a spare tie
# cell, with every input on a tie cell of its own. Groups stand in clusters
# beside the registers of the logic that changes most, and the rest are
# spread over the core.
set spare_tie TIELOx1_ASAP7_75t_L
set spare_group {
    INVx1_ASAP7_75t_L 3 INVx3_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 2
    AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 2 AO32x1_ASAP7_75t_L 1
    OA22x2_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2 TIEHIx1_ASAP7_75t_L 1
}
set spare_clusters {
    registers {u_regs.*} 6
    crossing {u_ahb.x* u_ahb.u_*_sync.* u_regs.x* u_regs.u_request_sync.*} 2
    merge {u_merge.head* u_merge.tail* u_merge.entry_valid* u_merge.credit* u_merge.eg_valid* u_merge.egress_*} 4
    slot {u_slot_table.event_* u_slot_table.sweep* u_slot_table.store_* u_slot_table.stored_* u_slot_table.u_* u_slot_table.group_fields*} 3
    timeout {u_timeout.*} 3
}
set spare_group_radius 5.0
set spare_spread 16

# Farthest that a cluster's spare may stand from a register of its region
set spare_reach 15.0

# Routed repair. Extract the layout before the constraints are read, since
# their port budgets count from the register nearest the mean clock arrival.
# Chosen without wires, that register arrives several picoseconds after the
# extracted mean at the fast corner on this tree, which hides as much of the
# port hold margin.
set eco_extract_first 1

# Ask the input ports for 13 ps of hold at FF rather than 12, since the
# repair's extraction, without coupling, reads them about 1.5 ps above the
# sign-off's
set port_hold_margin 13
