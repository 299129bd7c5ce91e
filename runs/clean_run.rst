Clean run of the flow of commit ca85487
=======================================

``make -j4 FLOW_THREADS=4 signoff`` was started at 05:11:51 from a fresh
clone of commit ca85487 with an empty build folder (routes at their pinned
12 and 14 threads), to learn the wall time of the flow that built the
signed-off database and whether it repeats that database. Other runs shared
the machine (15 cores, 47 GB) for most of the time, so the times below are
longer than on an idle machine; the detailed route and round A's route ran
beside one or two other detailed routes.

.. list-table:: Stage wall times (end time less the end of the stage before)
   :header-rows: 1

   * - Stage
     - End
     - Minutes
   * - Synthesis
     - 05:22:19
     - 10.5
   * - Floorplan
     - 05:23:04
     - 0.8
   * - Global placement
     - 05:27:11
     - 4.1
   * - Placement
     - 05:40:44
     - 13.6
   * - Clock tree (tree session)
     - 05:57:14
     - 16.5
   * - Clock tree (second session, setup repair)
     - 06:13:05
     - 15.9
   * - Hold, four sessions
     - 06:20:20
     - 7.3
   * - Global route with repair
     - 06:39:56
     - 19.6
   * - Detailed route
     - 07:54:49
     - 74.9
   * - Extraction
     - 07:56:41
     - 1.9
   * - ECO round A, clock session
     - 07:58:26
     - 1.8
   * - ECO round A, route
     - 09:13:04
     - 74.6
   * - ECO round B, extraction and seven sessions
     - 09:26:23
     - 13.3

The run repeats the signed-off build exactly as far as it went: the
synthesized netlist is identical, the routed database has the same
883,122 um of wire and the same timing (setup -1.75 ps, hold -122.21 ps on
global-route estimates), and round A's touched-net route stopped on the
same pin as before (DRT-1231 on ``u_rls.g_tap[2].store[24]/SE``), routed
every net again and ended with the same 137 violations.

The run was stopped at 09:26 during round B, after 4 h 15 min. Rounds B to
H, finishing, the views and sign-off were still ahead: with round B's and
C's full routes of about 75 minutes each, the whole chain would have taken
about eight hours on this shared machine, more than a session leaves. The
flow has since changed (the ECO loop, the M6 and M7 trunk), so the clean
run that counts is one of the final flow.
