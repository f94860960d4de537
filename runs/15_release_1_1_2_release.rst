Run 15: release run of release 1.1.2
====================================

Run 15 is the release run of release 1.1.2. It built the block from a fresh
clone of commit a8878af, beside the locked limits, with an empty build
folder and an empty ``HOME``, at 8 threads, and ran the sign-off
configuration in the working and the release bars with the own checks.
Both bars gave **SIGNOFF PASS**, every own check passed, and every database
file and view came out equal to run 14's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Working bars
     - Release bars (``--release``)
   * - signoff/wight_dpd_1_1_2.toml
     - **SIGNOFF PASS**, 28 passed
     - **SIGNOFF PASS**, 29 passed, ``record`` matching all 18 figures

How it was run
--------------

``git clone`` of the project into a new folder at a8878af, build/ a link to
an empty folder, ``HOME`` empty, then::

    make -k -j2 signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record
    make picture-final NUM_THREADS=8

The run started at 18:56. The GDS was written at 20:14, the own checks
(scan shift through all nine chains with the 48 spare flip-flops outside
them, four-state reset, SLVT share, floorplan, clock report, shift-mode
timing) and the restart seen-failing run ended at 20:22, the views at
20:26, and both sign-off runs at 20:47 (111 minutes in all). The model
comparison passed its 5,208 checks.

Equal to run 14
---------------

First 16 digits of SHA-256, the same in both runs: 1_synth.v
a994556204117f83, 4_spares.odb 9ccfab3903b45831, 5_cts.odb
1f635e128d33e24c, 6_route.odb 486f6afed559f9dc, 6_eco.odb
8c6d7597eb896f39, 7_final.odb 6f644323892d3c97, 7_final.def
bf39b1e78bbb091d, and the netlist view wight_dpd.v 5208a523f70064ce. So are
the LEF 6aeefdb8909789cb, the two SDC files 143193cc3602b69a and
f77faf076ccfc527, and the four timing models 81964164431f6c6d (func SS),
e16c8da417a90114 (func FF), c75d10f922fe573b (shift SS) and
6f3a4eb6e2be735d (shift FF). The GDS files have the same layout digest
(scripts/layout_digest.py: 170 cells, 485,293 shapes, 33496da1ad4f54ee).
runs/signoff.csv came out the same as run 14 wrote it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1.1 (run 13)
     - Release 1.1.2 (run 15)
   * - Setup WNS func SS / TT / FF (ps)
     - +27.4 / +283.8 / +335.3
     - +19.0 / +273.4 / +326.5
   * - Hold WNS FF / TT / SS (ps)
     - +10.8 / +14.5 / +18.9
     - +9.1 / +13.9 / +17.2
   * - Cell area, spares included (um2)
     - 6,534
     - 6,611
   * - Cells synthesized
     - 39,986
     - 40,002
   * - Wire length (um)
     - 244,125
     - 255,183
   * - Worst clock-pin slew at TT (ps)
     - 36.2
     - 23.5
   * - Power, workload at TT (mW)
     - 56.58
     - 56.82

Release 1.1.2 has less setup slack than release 1.1.1, whose layout was
release 1.0.1's with an ECO on it. It is a new placement of the same
function, and its routed ECO works to a 25 ps setup margin on the estimate,
which the reroute then costs 6 ps of. Every figure is inside its limit.

Not run
-------

``make check-demo`` was run in run 14 on the same database, not here.
