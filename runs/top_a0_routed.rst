===========================================
Top level A0: routed top of commit d41e691
===========================================

The development build of commit 3ddbd6e (``runs/top_a0_resets.rst``) was stopped in its second detailed pass. This run routed the same tree to the end of the route stage on commit d41e691, whose flow and RTL give the same databases up to the tree, and took it on through the ECO, the finish stage and the sign-off command, so that the top has a routed database for the first time since the release run of commit b533f89. The RTL of this run is that of commit 5ce93d4, before the register stages of review finding R18 (``runs/top_a0_r18.rst``).

Route
=====

The route stage ran on 10 threads in 10,379 s. Repair before global routing took setup from -464.7 to -363.4 ps on the scaled placement estimate, with 6,912 buffers for slew and 48 for hold::

    global route: 323 congested gcells, by region: north_strip 19 south_strip 0 west_column 0
      east_column 0 vertical_channel 0 central_channel 110 over_banks 194
    global route: setup -290.0 ps, hold -53.9 ps, TNS -100.2 ns

With more than 100 congested gcells the stage stops the detailed router after pass 4. The passes converged:

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - minutes
   * - 0
     - 16,355
     - 50
   * - 1
     - 4,803
     - 49
   * - 2
     - 3,045
     - 10
   * - 3
     - 962
     - 10
   * - 4
     - 714
     - 9

The first pass of commit 99a9a77 had left 21,531 markers, and the five passes of commit a63b807 1,249. On the stage's own extraction the routed top reads setup -358.7 ps, hold -85.5 ps and TNS -102.3 ns. The scaled placement estimate after repair (-363.4 ps) was within 5 ps of the extracted figure, so the scale of 1.6 on the platform's wire resistance and capacitance holds for this floorplan.

SIGNOFF
