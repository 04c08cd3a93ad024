Runs of huila-sre
=================

Each row is one flow run that decided something. Slack is the worst setup
slack at the slow corner in ``func`` and ``mbist``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Banks
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Core side (um)
     - Cells
   * - `01 <01_first_place.rst>`_
     - 3a27a9f
     - 8
     - detailed placement
     - -7.3
     - -7.3
     - not run
     - not run
     - not run
     - 203.85
     - 96,080
   * - `02 <02_six_banks_place.rst>`_
     - b25ff7b
     - 6
     - detailed placement
     - +17.6
     - 0
     - not run
     - not run
     - not run
     - 194.40
     - 71,942
   * - `03 <03_clock_tree_global_route.rst>`_
     - b25ff7b
     - 6
     - global route
     - +0.78
     - 0
     - +10.0 ps
     - 0
     - not run
     - 194.40
     - 81,981
   * - `04 <04_first_routed_pass.rst>`_
     - b25ff7b
     - 6
     - GDS, whole sign-off
     - +18.6
     - 0
     - -8.8 ps (1 endpoint, FF)
     - 0
     - 0
     - 194.40
     - 82,386
   * - `05 <05_clean_rebuild.rst>`_
     - b25ff7b
     - 6
     - GDS, whole sign-off, from an empty build folder
     - +13.4
     - 0
     - +5.6 ps (FF)
     - 0
     - 0
     - 194.40
     - 81,211
   * - `06 <06_make_signoff.rst>`_
     - b25ff7b
     - 6
     - GDS, whole sign-off, one uninterrupted ``make signoff`` from a clean checkout
     - +13.4
     - 0
     - +5.6 ps (FF)
     - 0
     - 0
     - 194.40
     - 81,211
   * - `07 <07_mode_pins.rst>`_
     - b25ff7b
     - 6
     - timing of run 06's routed database, with every input port timed
     - +13.4
     - 0
     - +5.6 ps (FF)
     - 0
     - 0
     - 194.40
     - 81,211
   * - `08 <08_release.rst>`_
     - b25ff7b
     - 6
     - GDS, whole sign-off, release 1.0 from a clean checkout
     - +13.4
     - 0
     - +5.6 ps (FF)
     - 0
     - 0
     - 194.40
     - 81,211
   * - `09 <09_hold_buffers.rst>`_
     - b25ff7b
     - 6
     - rebuild of release 1.0 through the ECO stage; the new flow judged at the clock tree and global route
     - +13.4
     - 0
     - +5.6 ps (FF)
     - 0
     - not run
     - 194.40
     - 81,211 (rebuild)
   * - `10 <10_release_1_1.rst>`_
     - b25ff7b
     - 6
     - GDS, whole sign-off, release 1.1 candidate; ECO fixed and rerun after a crash, so not one uninterrupted run
     - +7.4
     - 0
     - +0.4 ps (FF)
     - 0
     - 0
     - 194.40
     - 75,952
   * - `11 <11_release_1_1.rst>`_
     - b25ff7b
     - 6
     - GDS, whole sign-off, release 1.1 from a fresh clone with an empty build folder
     - +3.2
     - 0
     - +0.1 ps (FF)
     - 0
     - 0
     - 194.40
     - 76,002
   * - `12 <12_release_1_2_eco_route.rst>`_
     - b25ff7b and eco/rtl.patch
     - 6
     - release 1.1 rebuilt exactly; the release 1.2 ECO stopped in its detailed route (DRT-1231)
     - +3.2 (release 1.1, ECO stage's own timing)
     - 0
     - +0.1 ps (FF, release 1.1, same)
     - 0
     - not run
     - 194.40
     - not read; the patch adds 239 and removes 71
   * - `13 <13_release_1_2_eco.rst>`_
     - b25ff7b and eco/rtl.patch
     - 6
     - release 1.2 ECO routed with untouched nets held, GDS and views; SIGNOFF FAIL on electrical (one net), drc and routing (spacing in the ECO's region), record
     - +2.4
     - 0
     - 0.0 ps (FF)
     - 0
     - 52 markers in the sample
     - 194.40
     - 76,170
   * - `14 <14_release_1_2_eco.rst>`_
     - b25ff7b and eco/rtl.patch
     - 6
     - release 1.2 ECO with the buffered patch and held shapes near the new routes as obstructions; SIGNOFF FAIL on record (pending row left over), open on electrical (mbist_mode unbuffered), drc (2) and routing (76 markers)
     - +2.5
     - 0
     - +0.2 ps (FF)
     - 0
     - 2 markers in the sample
     - 194.40
     - 76,174
   * - `15 <15_release_1_2_route_check.rst>`_
     - b25ff7b and eco/rtl.patch
     - 6
     - release 1.2 ECO with the port buffer fix, the route check after the release and three repair rounds; SIGNOFF FAIL on drc (pending row left over, 0 markers), open on electrical (slew on one net) and routing (2 markers)
     - +2.4
     - 0
     - +0.1 ps (FF)
     - 0
     - 0 in the sample
     - 194.40
     - 76,174
