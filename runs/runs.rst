Runs
====

All runs are at the SS corner (0.63 V, 100 C) with 5% derates, 10% on the register files, and the uncertainties of the specification. Slack is in ps, area in um2. Overflow is from global routing of the placed design.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / ring
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - First synthesis, ``MAP_ENTRIES`` 256
     - 6fd9fcf RTL
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 5,937
   * - First synthesis, ``MAP_ENTRIES`` 512
     - 6fd9fcf RTL
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 6,331
   * - Trial placement, ``MAP_ENTRIES`` 512
     - e05faa6
     - detailed placement
     - +9.3 / +56.7
     - 0
     - -12.8 (before hold repair)
     - 0
     - not run
     - 6,343 before scan and repair
   * - Trial clock tree
     - e05faa6
     - clock tree, repair
     - +10.1 / +33.5
     - 0
     - +10.1
     - not run
     - not run
     - 7,941
   * - Development pass to GDS
     - b074ee1 to a73eeae
     - final, GDS
     - +8.9 / +15.6 (flow)
     - 0
     - +7.9
     - 0
     - pass
     - not recorded
   * - First full pass, ``make signoff`` in a clean checkout
     - 5808441 (bench 0bf4eea)
     - final, GDS, whole ``signoff``
     - +10.8 / +24.1 (flow), +0.5 worst (``signoff``)
     - 0
     - +8.1
     - 0
     - pass
     - 8,074
   * - Closure pass, ``make signoff`` in a clean checkout
     - 5b61bd5 (views and feed points 8994a7d)
     - final, GDS, views, whole ``signoff``
     - +7.1 / +16.7 (flow and ``signoff``)
     - 0
     - +8.0
     - 0
     - pass
     - 7,846
   * - Slew ECO stage, first run, on the closure pass's database
     - a1bd68e (checkout at 0713589)
     - eco_slew, final, GDS, whole ``signoff``
     - +7.1 / +16.6
     - 0
     - -2.2
     - 0
     - pass; three new clock nets unrouted
     - 7,851
   * - Release build
     - 5afe395 (views c51b254)
     - eco_last, final, GDS, views, whole ``signoff`` and ``--release``
     - +7.1 / +17.1
     - 0
     - +10.0
     - 0
     - pass
     - 7,854

   * - First release 1.1 build, spares and scan enable tree
     - 2bd3080, continued at 30d166e
     - eco, slew ECO not ended
     - +12.0 / -3.5
     - -9.7
     - +3.4
     - 0
     - not run
     - 7,967
   * - Release 1.1 build, ``make signoff``
     - 6b06fc0, at 9bc9141 from eco_last, b0eddf3 for the sign-off
     - ``SIGNOFF PASS``, ``check-clock-tree`` failed
     - +9.9 / +2.4
     - 0
     - +8.9
     - 0
     - 0
     - 8,011
   * - Release 1.1 build with the clock ECO, ``make signoff``
     - the same checkout at c2a60c8 from eco_clock
     - ``SIGNOFF PASS``, own checks 25 of 25, ``--release`` passed
     - +10.6 / +33.9
     - 0
     - +9.8
     - 0
     - 0
     - 8,014
   * - Repair build (release 1.2), ``make signoff``
     - ecb2222, at ce92c41 from final, 26e0e7a for the sign-off
     - ``SIGNOFF PASS``, own checks 27 of 27
     - +9.1 / +19.2
     - 0
     - +8.4
     - 0
     - 0
     - 7,953
   * - Merge fold build, ``make gds`` and ``make signoff``
     - 713e565, at 58b5864 from eco_clock
     - ``SIGNOFF FAIL`` on ``goals`` (die 209.52 x 130.95 um) and ``rebuilt``, 27 checks passed
     - +14.2 / +42.7
     - 0
     - +10.0
     - 0
     - 0
     - 8,159
   * - Release 1.3 build, ``make gds`` and ``make signoff``
     - 3d941ca, at 275dc37 from route, 4dfcf52 for the sign-off
     - ``SIGNOFF PASS``, own checks 27 of 27, ``--release`` passed
     - +11.8 / +63.5
     - 0
     - +9.3
     - 0
     - 0
     - 8,156

Records:

- ``first_synthesis.rst``: the cell count and the choice of ``MAP_ENTRIES``.
- ``trial_placement.rst``: placement and the trial clock tree, with the layout picture ``cts_trial.png``.
- ``bench_and_mutants.rst``: the bench on the RTL, the mutation runs and the bench fix that they called for.
- ``own_checks_layout.rst`` and ``own_checks_simulation.rst``: the project's own checks, their figures and their deliberate faults.
- ``first_full_pass.rst``: the first whole sign-off run, the development pass before it and the layout picture ``final.png``. ``signoff.csv`` holds the figures that run recorded.
- ``closure_studies.rst``: the drop of each power grid tried on the first pass's database, and the cause of the 10 ps between the flow's and ``signoff``'s port paths.
- ``closure_pass.rst``: the second whole sign-off run, with the new grid, trees and repairs, and the slew ECO stage that followed it.
- ``release_build.rst``: the clean run that signs the design off (``SIGNOFF PASS``), with the last slew ECO stage, and the layout picture ``final.png``.
- ``release_1_1.rst``: the two release 1.1 builds with spare cells, the scan enable tree and the exception counts, the fixes of the tree and the ECO routes, the first sign-off run and its CORE insertion miss, the clock ECO and the release sign-off run, with the worst path picture ``release_1_1.png``.
- ``repair_build.rst``: the three faults of release 1.1 (entry flits after a ring reset, the merge's rate behind a watermark, the crossing bound), their tests, and the clean build and sign-off of release 1.2, with the worst path picture ``repair_build.png``.
- ``merge_fold_build.rst``: the merge's rate behind a watermark that follows a record as it reaches its head, its repair and tests, the read-ahead limit, the clean build on 12 threads with the clock ECO's larger macro buffers, and its sign-off run, which failed on a die sized from the netlist.
- ``release_1_3.rst``: the clean build of the merge fold RTL on the frozen outline and its sign-off run (``SIGNOFF PASS``), which make release 1.3, with the worst path picture ``release_1_3.png``.
- ``handoff_views.rst``: the hand-off views, the late and early timing models and their comparison with the flat timing at every port.
- ``netlist_rates.rst``: the link rates and the pass-through on a routed netlist.
- ``protocol_models_run.rst``: a ``make model`` run of both Murphi models.
