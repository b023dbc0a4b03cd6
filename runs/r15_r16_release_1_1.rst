.. ============================================================================
.. r15_r16_release_1_1.rst
.. Sign-off of both levels and release 1.1
.. ============================================================================

==========================================
r15 and r16: both levels, and release 1.1
==========================================

Run r15 is one ``make signoff THREADS=8`` call in a fresh clone of commit
45abfab, with ``build/`` linked to an empty folder. It built both levels,
the released grade (``delphinium_cdr``, 0.9375 ns) and the 1.2 GHz grade
(``delphinium_cdr_1200``, 0.8333 ns), one after the other, and ran the
sign-off command with ``--record``, the own checks and the layout reports
on each. Run r16 is one ``make release THREADS=8`` call in a fresh clone of
commit 43e70e2, likewise from an empty build folder, which holds the changes
below. Neither run changed the RTL, the constraints of the layout or the
flow's layout scripts.

Changes between r15 and r16
===========================

* Hand-off constraints per mode and corner. A mode's hand-off SDC used to
  be written once, with every corner loaded, so that each port budget
  counted from one register near the mean clock arrival at all corners.
  Sign-off picks that register at each corner alone. On the grade's r14
  database the two registers of ``core_clk`` sat 1.6 ps either side of the
  mean at SS and FF, and the views read back up to 2.97 ps from sign-off's
  slack. ``flow/views.tcl`` now writes ``MODE_CORNER.sdc`` from a session
  that loads that corner only, and the read-back and the budget top read the
  file of their corner. Written again from r14's database (in the r13/r14
  clone, with this change applied), all twelve read-backs equalled
  sign-off's setup and hold slack within 0.001 ps, and the budget top met
  every budget on the netlist. The released grade's views, written from
  r15's base database with commit 43e70e2 before r16 started, read back
  within 0.001 ps as well.
* Hold buffers per mode. ``make hold-modes`` (``flow/hold_modes.tcl``, part
  of the layout reports) counts a hold buffer for a mode where that mode's
  worst hold path through it, on sign-off's parasitics at SS or FF, would
  miss the 5 ps repair margin without the delay of the hold buffers on that
  path, and the own hold check then holds each mode's share under the 8%
  cap. It was seen to fail on bad inputs: with a hold list that does not
  exist the session stops (``HOLD_LIST ... is not readable``), and the check
  with a limit of 1.3% fails on the grade's shift share (``mode shift:
  1.49 %``).
* ``make signoff`` and ``make release`` run ``scripts/run_levels.sh``,
  which builds the grades' layouts side by side, runs the sign-off command
  one level at a time, and runs each level's own checks, layout reports
  and (for a release) views beside the next level's sign-off. Only r16 ran
  this way; r15 ran the levels one after the other.

r15: ``make signoff``, both levels
==================================

The call ran from 18:26 to 20:26 UTC and ended with exit 0. Both final DEFs
and netlists are byte for byte those of r12 (released grade) and r14
(1.2 GHz grade), and ``runs/signoff.csv`` was written again with the same
rows, so the file did not change.

::

    SIGNOFF PASS delphinium_cdr: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record
    own checks: 10 passed, 0 failed
    SIGNOFF PASS delphinium_cdr_1200: 28 passed; not applicable: frozen,
             antenna, rebuilt, levels, faults, record
    own checks: 10 passed, 0 failed

Own checks of the 1.2 GHz grade (excerpt)::

    PASS  slvt      PASS slvt: 2.71 % of standard cells are SLVT (limit 25 %)
    PASS  hold      PASS hold_buffers: 1.98 % of cell area (limit under 8 %)
    PASS  capture   PASS capture: seed 1, 4 patterns, 10084 of 10085 flops
                    observable, 316 s; ... 0 mismatches
    PASS  bist      PASS bist netlist: 12 macros clean in 3261 core_clk cycles
                    (fourstate); 12 macros clean in 3261 core_clk cycles (twostate)
    PASS  ir        PASS ir_drop: 2.890 % at 1.25 x power (limit 3 %)

The sign-off figures are those of r12 and r14: setup +57.9 ps and +30.6 ps
at SS, hold +5.5 ps and +5.1 ps at FF, 85.4 mW and 95.6 mW.

r16: ``make release``, both levels (release 1.1)
================================================

The call ran from 20:15 to 22:10 UTC and ended with exit 0. The two
layouts were built side by side (12 minutes), and the final DEFs and
netlists are again byte for byte those of r12 and r14. The steps, from
``build/runs/release``::

    20:15:40 release grade 1067: layout started
    20:15:40 release grade 1200: layout started
    20:27:32 release grade 1067: layout exit 0
    20:28:02 release grade 1200: layout exit 0
    21:01:51 release grade 1067: check-release exit 0
      SIGNOFF PASS delphinium_cdr: 29 passed; not applicable: frozen,
               antenna, rebuilt, levels, faults
    21:36:03 release grade 1067: post-release exit 0
    21:41:02 release grade 1200: check-release exit 0
      SIGNOFF PASS delphinium_cdr_1200: 29 passed; not applicable: frozen,
               antenna, rebuilt, levels, faults
    22:10:36 release grade 1200: post-release exit 0

Under ``--release`` the record check compared 21 of 21 figures with
``runs/signoff.csv`` at each level. The own checks passed 10 of 10 at each
level, with the same lines as r15 (the capture check took 294 s and 239 s).

Hold buffers per mode (``hold-modes``), in percent of cell area:

=========  ================  ================
Mode       delphinium_cdr    delphinium_cdr_1200
=========  ================  ================
func       1.45 (1,722)      1.24 (1,540)
capture    1.45 (1,722)      1.24 (1,540)
bist       1.45 (1,722)      1.24 (1,540)
shift      1.69 (1,949)      1.49 (1,769)
all        2.18 (2,588)      1.98 (2,401)
=========  ================  ================

In the released grade the lists of capture and bist hold exactly func's
buffers, and shift's holds func's and 227 more. A buffer in no mode's list
(639 of 2,588, and 632 of 2,401) keeps the repair margin in every mode
without its path's hold buffers on sign-off's parasitics. Why repair added
those was not traced; repair worked on estimated parasitics, and the count
looks only at the worst path through each buffer.

Read-back of the views, per mode and corner, difference from sign-off's
slack (ps), the same at both levels::

    mode     corner   setup_difference  hold_difference  unconstrained
    func     slow     -0.000            -0.000           0
    func     fast     -0.000            +0.000           0
    shift    typical  -0.001            -0.000           0
    ...      (all twelve rows within 0.001 ps)

Budget top (``make budget-top``): every interface met its budget on the
netlist in every mode at SS and FF at both levels. The sample inputs were
the tightest: 82.1 ps of setup at SS and 6.7 ps of hold at FF in the
released grade (80.8 and 5.2 in r12, with one reference register for all
corners), and 30.6 ps and 6.6 ps in the 1.2 GHz grade. The model stays
pessimistic where it has no case analysis, as in r12: ``core_rst_n`` in
func at SS reads -379.1 ps on the model and +796.6 ps on the netlist
(released grade; -131.2 and +721.4 in the grade), and ``scan_in`` hold at
FF in shift reads -0.9 ps on the model and +16.4 ps on the netlist (-2.5
and +11.5 in the grade).

CI, ``.ci/run`` in a fresh clone of 43e70e2 with an empty HOME, passed in
803 s while r16's last step ran: ``ci: 7 passed, 0 failed``.

Stage table
===========

No layout changed, so the stage margins of both grades are those of
specification section 11.6 (the 1.2 GHz grade's P6 at 31.3 ps the least).

Not run
=======

* The views of r15 were not built (``make signoff`` builds none); those
  of the released grade were built once from r15's database at 43e70e2
  before r16, as above.
* ``make test-notes`` and ``make integration-tables`` were not run again;
  the layouts did not change.
