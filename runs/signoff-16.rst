signoff-16: make signoff of releases 1.7, 1.8 and 1.9 from a clean checkout
============================================================================

``make signoff`` in a clean clone of commit d2d185d beside the project
(lock compared), with ``build/`` a link to an empty folder. It built the
placed layouts of releases 1.0, 1.5 and 1.6 that the frozen checks start
from, then releases 1.7, 1.8 and 1.9 to GDS one after the other, four
threads each, with each sign-off started once its layout was built and at
most two at once, and then each release's own checks. It took 4,806 s and
exited 2, on release 1.9's own checks alone (below).

::

   SIGNOFF PASS ire_order: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ire_1g_order: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ire_lanes4_order: 31 passed; not applicable: antenna, rebuilt, levels

Each record check held its 17 figures to the rows of run order-layout-1.
The routed DEF and netlist of all three equal those of run order-layout-1
byte for byte. Mutants and coverage, now with the ``GROUP_READ`` test at
the end of the write-order cases:

=============================== ============== ============== ==============
Figure                          Release 1.7    Release 1.8    Release 1.9
=============================== ============== ============== ==============
Mutants, all and control        30, 20         30, 20         30, 19
Coverage, lines and branches    99.4%, 98.4%   99.4%, 98.5%   99.4%, 98.5%
=============================== ============== ============== ==============

Release 1.9's survivor is release 1.6's (lane 1's ``lane_valid`` held
high). The read-back mutant of the write-order change is caught in all
three.

Own checks
----------

``order-checks`` and ``order-1g-checks`` passed: skew schedule at SS and
FF, equivalence of the routed netlist (and its failure against release
1.1's RTL for release 1.7), floorplan with every clock cell reaching a
pin, scan shift through all 20 chains, four-state, SLVT (2.95% and 3.19%),
release 1.8's clock slew (78.4 ps), macro clock rule on its broken copies,
816 spare cells, macro gate connections and the gated wrappers' proof.

``order-l4-checks`` passed its schedule, equivalence, macro gates, clock
slew (73.9 ps), SLVT (1.98%), scan shift and four-state, and stopped on its
floorplan check:

::

   File "scripts/check_floorplan.py", line 29, in read_settings
     platform = settings["platform"]
   KeyError: 'platform'

Release 1.9's settings source release 1.6's, which source release 1.0's,
and the check read one level of ``source``. Commit fd9a2b1 reads them at
any depth. After a pull to 8d4bae8, whose other changes are documents,
records, the pending list and the GDS comparison's list, ``make
order-l4-checks`` on the same build
passed every check, the floorplan check among them, exit 0:

::

   check_floorplan: every check passed
   own-checks: every check passed on build/order_l4/pnr/final.v
