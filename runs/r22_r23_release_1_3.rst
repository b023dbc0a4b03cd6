.. ============================================================================
.. r22_r23_release_1_3.rst
.. Record of runs r22 and r23: make signoff and make release over five levels
.. ============================================================================

===============================================================
r22 and r23: ``make signoff`` and ``make release``, five levels
===============================================================

Run r22 is one ``make signoff SIGNOFF_SLOTS=1`` call and run r23 one
``make release SIGNOFF_SLOTS=1`` call, each in its own clean clone of commit
4afd80c with an empty build folder (a link to a folder of its own under
``/var/cache``), at the default thread count of the layout (8). Commit
4afd80c differs from 3795d40, the commit of r21, only in documents and run
records. Both calls were given the five levels in the order
``delphinium_cdr``, ``delphinium_cdr_1200``, ``delphinium_cdr_eco1``,
``delphinium_cdr_1200_eco1`` and ``delphinium_cdr_compact`` (the order of
the rows in ``runs/README.rst``). With one sign-off slot each, each call ran
its sign-offs one at a time (six cores each), in the order in which the
levels took the slot, so that the machine ran two sign-offs at once, one of
each call.

How the two calls ran side by side
==================================

Both calls started at 10:59. The call of r22 was meant to wait until r23's
layouts had ended, but its starter script tested the count of finished
layouts in r23's log before that log existed, took the failed test as done,
and started at once. So the four layouts of the released grades ran side by
side at 8 threads each from 10:59 to 11:12 (32 threads on 15 cores), and the
six ECO and compact layouts from 11:11 to 11:28 beside the first two
sign-offs. Of the few samples of memory taken by hand, the highest was 40 GB
in use with 4 GB in the swap file, at 11:22; no process was killed. The thread count of each layout step is pinned, and
every final DEF and netlist of both calls equals r21's byte for byte (below),
so the load changed no result, only the times. The starter script of r22 was
stopped by its process id, which left the ``make signoff`` call running
without the script that would have written its exit code into the log; the
call's exit code is therefore read from the step table that
``scripts/run_levels.sh`` prints last, which sets the exit code.

CI (``.ci/run`` in a third clean clone of 4afd80c, empty ``HOME``, at nice
level 10) ran beside the two calls from 11:29: ``ci: 15 passed, 0 failed``
in 1,440 s.

Databases
=========

All ten final DEFs and netlists of the two calls are those of r21, byte for
byte (MD5 of each file compared with r21's):

=========================  ==================  ==================  ==================
Final DEF                  r21 sha256          r22                 r23
=========================  ==================  ==================  ==================
``flow/7_eco``             a7c4ef5098043303    equal               equal
``flow_1200/7_eco``        293ab14858d9fa14    equal               equal
``flow_eco1/8_eco1``       cb68e324ea6974f8    equal               equal
``flow_1200_eco1/8_eco1``  77c2f5fb0a082a6b    equal               equal
``flow_compact/7_eco``     c42f97141efe8a0f    equal               equal
=========================  ==================  ==================  ==================

Times (UTC) of each step, from the logs that ``scripts/run_levels.sh``
printed:

==============================  ==================  ==================  ==================
Level                           Layout              Sign-off r22        Sign-off r23
==============================  ==================  ==================  ==================
``delphinium_cdr``              10:59 to 11:11      11:11 to 11:59      11:11 to 11:56
``delphinium_cdr_1200``         10:59 to 11:12      14:23 to 15:16      14:24 to 15:17
``delphinium_cdr_eco1``         11:11 to 11:17      13:32 to 14:23      12:42 to 13:30
``delphinium_cdr_1200_eco1``    11:12 to 11:19      11:59 to 12:46      13:30 to 14:24
``delphinium_cdr_compact``      11:11 to 11:27      12:46 to 13:32      11:56 to 12:42
==============================  ==================  ==================  ==================

The layout column gives r23's times; r22's differ by less than a minute.
Each level's checks after sign-off ran beside the next level's sign-off:
7 to 24 minutes in r22 (own checks and layout reports) and 28 to 50
minutes in r23 (also the hand-off views and read-back).

Sign-off
========

Every level gave SIGNOFF PASS in both calls: with ``--record`` in r22, and
under the release bars with the record check in r23, where each level's
figures held within 2% of ``runs/signoff.csv`` as committed at 4afd80c (21 of
21 each)::

    r22  SIGNOFF PASS delphinium_cdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    r22  SIGNOFF PASS delphinium_cdr_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    r22  SIGNOFF PASS delphinium_cdr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    r22  SIGNOFF PASS delphinium_cdr_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    r22  SIGNOFF PASS delphinium_cdr_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    r23  SIGNOFF PASS delphinium_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    r23  SIGNOFF PASS delphinium_cdr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    r23  SIGNOFF PASS delphinium_cdr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    r23  SIGNOFF PASS delphinium_cdr_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    r23  SIGNOFF PASS delphinium_cdr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures (141 at the released and compact levels, 146 at the ECO
levels, in each ``report.json``) equal r21's in both calls at every level
but one: the seconds that the RTL simulation took. The main ones:

=====================  ==============  ==============  ==============  ==============  ==============
Figure                 delphinium_cdr  _1200           _eco1           _1200_eco1      _compact
=====================  ==============  ==============  ==============  ==============  ==============
Setup at SS (ps)       +57.85          +30.58          +57.90          +30.81          +45.28
Hold (ps)              +5.46           +5.13           +5.44           +5.25           +3.64
Power (mW)             85.42           95.56           85.42           95.56           85.29
Die (um2)              21,100          21,100          21,100          21,100          16,241
=====================  ==============  ==============  ==============  ==============  ==============

r22 wrote each level's figures into ``runs/signoff.csv``. Only two rows
changed, both of the compact level, whose rows r20 had recorded on its
database before the ECO fix that gives eight cells their x2 twins: cell area
7,650.08 to 7,650.2 um2, wire length 370,444 to 370,429 um. The file is
committed with this record.

After sign-off
==============

==============================  ===========  ===========  ================================================
Level                           Own checks   Own checks   r23: views and read-back
                                r22          r23
==============================  ===========  ===========  ================================================
``delphinium_cdr``              10 of 10     10 of 10     12 of 12 mode and corner read-backs within
                                                          0.001 ps of sign-off's slack
``delphinium_cdr_1200``         10 of 10     10 of 10     as above
``delphinium_cdr_eco1``         12 of 12     12 of 12     as above
``delphinium_cdr_1200_eco1``    12 of 12     12 of 12     as above
``delphinium_cdr_compact``      12 of 12     12 of 12     as above
==============================  ===========  ===========  ================================================

The layout reports (stage slack, worst paths per mode and corner on
sign-off's parasitics, hold buffers per mode) ended with exit 0 at every
level in both calls. At every level of r23 no read-back endpoint was left
unconstrained, and the budget top read 120 rows: 93 met on the model, 23
pessimistic on the model (its missing case analysis; the netlist meets them
or holds the pin constant) and 4 with no model check (the resets in shift,
met on the netlist).

The compact level's own checks gave the figures of r21 again: floorplan
70.49%, chains of 630 to 631 flops, scan rules 8 of 8, SLVT 2.38%, hold
buffers 1.88% of cell area, shift with every macro held, strict capture on
seeds 1 to 3 with 0 mismatches in 40,217 bits and 13,932 macro lines per
build, four-state control outputs known after every reset, BIST clean on 12
macros in 3,348 cycles in both builds, and 2.566% of drop at 1.25 times the
workload.

Exit codes
==========

Both calls ended with every step at exit code 0. r23's ``make release``
ended with exit 0 at 15:45, 4 h 46 min after it started. r22's ``make
signoff`` ended at 15:22; its exit code was not written to the log (see
above), and its step table, from which ``scripts/run_levels.sh`` sets that
exit code, reads::

      level 1067         layout         0
      level 1067         check-signoff  0
      level 1067         post-signoff   0
      level 1200         layout         0
      level 1200         check-signoff  0
      level 1200         post-signoff   0
      level 1067-eco1    layout         0
      level 1067-eco1    check-signoff  0
      level 1067-eco1    post-signoff   0
      level 1200-eco1    layout         0
      level 1200-eco1    check-signoff  0
      level 1200-eco1    post-signoff   0
      level 1067-compact layout         0
      level 1067-compact check-signoff  0
      level 1067-compact post-signoff   0

r23's step table::

      level 1067         layout         0
      level 1067         check-release  0
      level 1067         post-release   0
      level 1200         layout         0
      level 1200         check-release  0
      level 1200         post-release   0
      level 1067-eco1    layout         0
      level 1067-eco1    check-release  0
      level 1067-eco1    post-release   0
      level 1200-eco1    layout         0
      level 1200-eco1    check-release  0
      level 1200-eco1    post-release   0
      level 1067-compact layout         0
      level 1067-compact check-release  0
      level 1067-compact post-release   0
