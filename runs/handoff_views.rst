Hand-off views
==============

``make views`` was run on the final database of the first full pass (flow at commit 5808441), copied into a separate build folder (``make views-update BUILD_DIR=...``), and built the abstract, the nine timing models, both netlists, the SPEF, the three mode constraints and the GDS into ``views/`` of that folder. ``make views-update`` copied the abstract and the models into ``views/`` of the repository. ``views/README.rst`` describes each view and how you use it.

The target took 396 to 474 s in three runs, next to a place-and-route run on eight threads, and nearly all of it went to the 19 view sessions, two at a time with two threads each. Each timing session peaked at 1.2 GB.

Determinism
-----------

The target was run three times on the same database, and every view came out byte for byte the same each time, the nine models, the abstract, the SDC files and the netlist with supplies included (their checksums in ``manifest.sha256`` agree). ``compare.txt`` changed once, between the second and the third run, when the comparison learnt to add each output pin's own capacitance to the outside load, as the STA does. The generated files carry no date and no path of the build, so a copy in the repository equals a rebuild of the same database, which is what the two ``[[rebuilt]]`` entries of ``signoff/pbx.toml`` hold.

Models against the flat design
------------------------------

Each model was compared with the flat design's own timing, which ``report_checks`` gives on ``final.odb`` with the SPEF in the same mode and at the same corner, at ten ports: three ``prim_*`` inputs, three ``bin_*`` outputs, two ``ring_in_flit`` bits on the west edge and two ``ring_out_flit`` bits on the east edge. The figures are those of the model's arcs. An input's setup and hold requirement counts from the clock edge at the block's clock pin, the clock-to-output counts from the same edge with 4 fF outside the output, and the insertion delay is the earliest and latest arrival of the clock's rising edge at its sinks.

.. list-table:: Func mode, Liberty / flat in ps, first full pass
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - ``prim_data[0]`` setup
     - -104.1 / -91.2
     - -107.3 / -97.1
     - -107.8 / -99.0
   * - ``prim_data[0]`` hold
     - 147.2 / 173.0
     - 132.6 / 152.0
     - 132.4 / 147.7
   * - ``prim_valid`` setup
     - -94.5 / -81.1
     - -101.2 / -90.6
     - -103.4 / -94.2
   * - ``prim_valid`` hold
     - 137.8 / 164.3
     - 127.5 / 147.4
     - 128.7 / 144.4
   * - ``bin_data[0]`` clock-to-output, latest
     - 426.4 / 455.5
     - 326.2 / 347.7
     - 272.9 / 290.2
   * - ``bin_data[0]`` clock-to-output, earliest
     - 426.4 / 390.3
     - 326.2 / 298.4
     - 272.9 / 249.2
   * - ``bin_valid`` clock-to-output, latest
     - 505.2 / 538.3
     - 378.6 / 402.8
     - 311.5 / 330.6
   * - ``bin_valid`` clock-to-output, earliest
     - 505.2 / 450.7
     - 378.6 / 340.1
     - 311.5 / 279.8
   * - ``ring_in_flit[0]`` setup
     - -42.8 / -25.3
     - -72.5 / -59.0
     - -87.2 / -75.7
   * - ``ring_in_flit[0]`` hold
     - 93.1 / 123.2
     - 105.2 / 127.7
     - 117.9 / 135.8
   * - ``ring_in_flit[223]`` setup
     - -64.7 / -49.6
     - -83.0 / -71.3
     - -91.9 / -81.9
   * - ``ring_in_flit[223]`` hold
     - 111.0 / 138.6
     - 111.8 / 132.5
     - 119.0 / 135.3
   * - ``ring_out_flit[223]`` clock-to-output, latest
     - 381.2 / 409.4
     - 290.6 / 311.5
     - 242.2 / 258.9
   * - ``ring_out_flit[223]`` clock-to-output, earliest
     - 381.2 / 349.4
     - 290.6 / 266.9
     - 242.2 / 222.1
   * - ``core_clk`` insertion, earliest / latest sink
     - 47.1 / 50.7, 344.8 / 369.4
     - 42.9 / 44.7, 280.9 / 299.9
     - 41.8 / 42.4, 248.4 / 264.1
   * - ``ring_clk`` insertion, earliest / latest sink
     - 45.4 / 48.9, 288.5 / 310.1
     - 41.2 / 42.9, 230.9 / 247.1
     - 39.9 / 40.5, 203.9 / 217.2

The latest ``core_clk`` insertion of the flat design at SS, 369.4 ps, is the figure of the first full pass's clock tree check. Capture mode gives the same figures as func mode to 0.01 ps, because both run the PLL clocks through the same gates. Shift mode times the same ports on ``scan_clk`` and differs from func by the tree's root, for example ``prim_data[0]`` setup at SS -92.9 / -80.3 ps and ``scan_clk`` latest insertion 332.9 / 356.6 ps. ``compare.txt`` in the views folder lists all 234 figures.

The models differ from the signed-off timing by 0.6 to 54.6 ps, and every difference eases a check at the top. The causes are known:

- Timed without the derates, without port loads and without a driver on the clock ports, the flat design gives every one of the 234 figures of the models to within 0.01 ps. The models hold the block's timing exactly under those conditions.
- ``write_timing_model`` sets the derates aside. With the missing clock driver they account for the whole gap of the setup and hold requirements (up to 17.5 and 30.1 ps at SS), of the latest clock-to-output (33.0 ps) and of the latest insertion (24.7 ps).
- The clock ports carry no driving cell in the model sessions. With the ``BUFx4_ASAP7_75t_R`` of the constraints on them the flat design without derates gives 6.3 to 7.1 ps more insertion and clock-to-output at SS (``core_clk`` latest insertion 351.8 against 344.7 ps), which every arc of a model would carry in series with the real clock driver at the top.
- A clock-to-output arc holds the latest arrival only, so the earliest arrival at an output lies 30.5 to 54.6 ps below the arc at SS and 18.8 to 31.7 ps below it at FF. Each corner has its own session, so the FF model does carry the FF clock-to-output and not the SS one.

The arcs were also read by OpenSTA at a stand-in top level that holds the func SS model alone, with 4 fF on each output. With propagated clocks ``bin_data[0]`` arrives at 426.378 ps, the figure of the table, and the load on the port is 4.528 fF, the 4 fF plus the pin's own 0.528 fF. With an ideal clock the same arrival is 81.630 ps, because OpenSTA then takes the latest insertion of the model (344.749 ps) out of the arc, so the top must be timed with propagated clocks.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` covers the outline on M1 to M9 and on the six threshold implant layers, and it covers the pins too. ``make check-abstract`` places the abstract alone at a stand-in top level and runs OpenROAD's pin access on it:

::

   #macroValidPlanarAp    = 3254
   #macroValidViaAp       = 0
   #macroNoAp             = 0
   check_abstract: PASS  every one of 935 signal pins of pbx has an access point

Cut-outs around the pins were tried first and dropped. With one pitch of clearance around each pin the router found no access point (``[ERROR DRT-0073] No access point for u_pbx/bin_data[0] (pbx)``), because the obstruction then stands within the end-of-line and corner spacing of the pin. With two pitches every pin had an access point, but a scan of ``final.def`` found 201 wire and via shapes of other nets inside the openings, all of them wires of neighbouring pins' nets running along the edge, which the abstract would have shown as free. The cover is therefore kept. ``make check-abstract-fault`` runs the check on ``tests/cases/abstract_crowded_pin.lef``, a small macro with the one-pitch clearance, and passes only when the check fails there with DRT-0073.

Constraints
-----------

The SDC files that OpenSTA writes were read back on ``final.odb`` with the SS SPEF in place of ``constraints/pbx_func.sdc``. The timing reports of both sessions were the same, line for line (setup WNS +10.8 ps, TNS 0, hold WNS +27.1 ps at SS), so the written files carry every exception and port delay of the mode. The committed constraints source ``/opt/signoff/sdc.tcl`` and compute the port references from the built tree when they are read, so the written files are the ones handed over.

Not checked
-----------

- The ``[[rebuilt]]`` check reads ``build/pbx/views/``, which exists only once ``make views`` has run on the final database of the flow. Until then ``signoff`` fails that check (``there is no file build/pbx/views/pbx.lef``). It passed with ``-D views=`` pointing at the views folder of this run (``PASS  rebuilt      10 of 10 items passed``). ``make signoff`` does not build the views yet, so a whole sign-off run fails ``rebuilt`` until ``make views`` runs after ``make gds`` in it.
- No other router or timer has read the abstract or the models.
- The GDS is the flow's stream as it stands. Its register files are empty cells, because the kit has no layout for them, and the abstract was not compared with it.
- The models were compared at ten ports and three clocks per mode and corner. The other 925 pins were not compared one by one.

Closure pass
------------

The committed abstract and models were written again from the closure pass (layout of 5b61bd5) by ``make views`` in that checkout, and ``signoff``'s ``rebuilt`` check held them equal to its own rebuild (10 of 10 items). A few figures of its ``compare.txt`` at SS in func mode, Liberty against flat in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Liberty
     - Flat
   * - ``prim_data[0]`` setup / hold
     - -86.7 / 133.3
     - -69.7 / 162.8
   * - ``bin_data[0]`` clock-to-output, latest / earliest
     - 433.7 / 433.7
     - 463.2 / 395.8
   * - ``ring_in_flit[0]`` setup / hold
     - -62.5 / 110.8
     - -45.7 / 140.2
   * - ``ring_out_flit[223]`` clock-to-output, latest
     - 443.8
     - 473.6
   * - ``core_clk`` insertion, latest sink
     - 313.2
     - 336.2

In 190 of its 235 rows the model figures equal the flat design's without derates, port loads and clock port driver, to 0.01 ps, as on the first pass. The other 45 compare the flat earliest clock-to-output with the model's only arc, which is the latest. The gap to the signed-off figures is the 5% and 10% derates, which the models leave out.

Release build
-------------

The committed abstract and models were written again by ``make views`` from the release build's layout before its last slew ECO stage (commit c51b254). ``make signoff`` of the release build (layout of 5afe395) built the views once more from its final database, and ``signoff``'s ``rebuilt`` check held the committed files equal to that rebuild within its tolerance (10 of 10 items). A few figures of its ``compare.txt`` at SS in func mode, Liberty against flat in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Liberty
     - Flat
   * - ``prim_data[0]`` setup / hold
     - -86.5 / 133.1
     - -69.5 / 162.7
   * - ``bin_data[0]`` clock-to-output, latest / earliest
     - 433.7 / 433.7
     - 463.2 / 395.8
   * - ``ring_in_flit[0]`` setup / hold
     - -63.2 / 111.6
     - -46.4 / 141.0
   * - ``ring_out_flit[223]`` clock-to-output, latest
     - 444.0
     - 473.8
   * - ``core_clk`` insertion, latest sink
     - 312.7
     - 335.8

In 189 of its 234 rows the model figures equal the flat design's without derates, port loads and clock port driver, to 0.01 ps. The other 45 compare the flat earliest clock-to-output with the model's only arc, which is the latest. The gap to the signed-off figures, 0.7 to 30.8 ps outside those 45 rows, is the 5% and 10% derates and the clock port driver, which the models leave out.
