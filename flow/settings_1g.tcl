# Layout settings, 1 GHz grade

source flow/settings.tcl

# Constraints and skew schedule of the grade
set sdc_file constraints/ire_1g_func.sdc
set schedule_file flow/skew_schedule_1g.txt

# Clock trees: hold each scheduled macro to the plan, not only each group's
# mean, and keep the trial route up to date through every trial setting
set cts_tune_members 1
set schedule_members 1

# Drive each clock's root net with a BUFx24, and give the macros' trunks a
# BUFx24 root of their own beside it. They tap the root level over long
# wires, and on the tree's own root net their inputs reach 100 ps of slew at
# SS.
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_macro_root BUFx24_ASAP7_75t_L

# Slew bound of the trunk and macro buffers in the tuning, at the worst
# corner, with a margin under the constraints' 100 ps
set cts_clock_slew 90
