lp-review: review of release 1.5's power plan
=============================================

The runs that the review of the power plan worked its cases on (the design
review, section "Power recovery, release 1.5"). Each was made in a scratch
folder, with the layout's own timer unless said otherwise, and none changed
the repository.

=============== =====================================================================
Run             What it did
=============== =====================================================================
lp-trial-1      A copy of release 1.5's layout with the flow of commit dd7409c and the
                routed recovery by flavor and size of commit 9d5a0dd
lp-trial-2      The same with the routed step that chooses each logic cell's flavor
                by its slack (commit 9e143b1), the flow of the release
lp-review-1     Release 1.4's final layout (run signoff-12): the macros' enable pins,
                hold at FF, setup headroom of the register ends
lp-review-2     Simulation of the gated wrappers against release 1.4's over 200,000
                random cycles, with the bench's gate model and with the kit's ICGx8DC,
                and with a broken copy (read gate on the write enable) and every test
                enable tied low
lp-review-3     The bench runs ``core_reset``, ``resets``, ``workload``, ``race`` and
                ``random`` on release 1.5's RTL at 1 ns
lp-review-4     lp-trial-1 after the clock-tree stage, on placement estimates: gate
                enables, shift-mode clocks of the macro pins
lp-review-5     lp-trial-1 routed: gate enables at SS, hold at FF, cells that changed
                flavor or size, SLVT share, setup headroom
lp-review-6     The skew schedule check on lp-trial-1's routed repair database
lp-review-7     ``scripts/macro_gate_proof.py`` on both wrappers and the three broken
                copies
lp-review-8     lp-trial-2: gate enables, hold at FF, SLVT share, setup headroom
=============== =====================================================================

The figures are in the review's findings P1 to P12. What was not run: the
sign-off of either trial layout, timing at TT, and the gates' clock-gating
checks in shift mode, where ``scan_en`` is held constant.
