Hand-off views
==============

The views were rebuilt in a clone of the repository whose ``build/pbx/`` links to the final database of the release build (layout of 5afe395): ``final.odb``, ``final.v``, ``final.spef``, ``final.gds`` and the Liberty folder. ``make views`` built the abstract, the late and early timing model of each mode and corner, both netlists, the SPEF, the three mode constraints and the GDS, and compared the models with the flat timing at every port. ``make views-update`` then copied the abstract and the 18 models into ``views/``. ``views/README.rst`` describes each view and how you read the models.

Cause and fix
-------------

The nine earlier models came straight from ``write_timing_model``. It sets the derates of the constraints aside, and each output carried one clock-to-output arc, the latest arrival. Measured at every port in this run, such a model asks up to 27.3 ps less setup and 33.1 ps less hold than the signed-off flat timing at SS, gives a latest clock-to-output up to 29.0 ps early, and puts the earliest arrival of an output 34.0 to 52.4 ps later than it is at SS (20.3 to 30.6 ps at FF). A top level timed with it misses hold at the block's outputs. The earlier comparison looked at ten ports only.

``flow/views.tcl`` now writes the figures of every port in two timings of each mode and corner. The flat session times the block exactly as ``signoff`` does and writes ``work/MODE_CORNER/flat.txt``. The model session takes the driving cell off the clock ports, writes ``pin.txt`` with derates and loads, and then runs ``write_timing_model`` for the pins and load tables only. ``scripts/bound_views.py`` writes the late and the early model from these, each arc the stricter of the two timings. ``scripts/compare_views.py`` checks every figure against the Liberty text and against OpenSTA at a stand-in top level that reads the pair with ``-max`` and ``-min`` (``scripts/views_top.tcl``), and fails port by port.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Command
     - Time
     - Result
   * - ``make views``, first run
     - 7 min 54 s
     - Every model written. The comparison failed on the insertion of ``core_clk`` and ``ring_clk`` in shift, which OpenSTA at the stand-in top does not report. The comparison now takes the insertion of a clock that launches no output from the Liberty text alone.
   * - ``make views``
     - 12 min 19 s
     - Pass, 30,504 figures. Another flow run shared the machine.
   * - ``make check-views check-views-fault``
     - 9 s
     - Both pass
   * - ``make views-update``
     - 9 min 42 s
     - Pass, 19 files copied into ``views/``
   * - ``signoff run signoff/pbx.toml --only rebuilt``
     - 5 s
     - ``PASS  rebuilt      19 of 19 items passed``

The sessions ran two at a time with two threads each (``VIEWS_JOBS=2 VIEWS_THREADS=2``) and took 464, 723 and 569 s of the three runs. Each timing session spent 16 to 38 s on the figures of its 935 ports. The 18 models, the abstract, the SDC files and the netlist with supplies came out byte for byte the same in all three runs.

Models against the flat timing
------------------------------

The committed models and abstract now come from the release 1.1 layout. ``make views`` in the release 1.1 build (``runs/release_1_1.rst``) compared 30,534 figures of the 9 sessions and passed, and the run's abstract and 18 models were copied into ``views/`` (commit b0eddf3). The clock ECO then changed the layout, and ``make views`` on its layout passed the same comparison, whose models are committed at c2a60c8. The table gives that run's margins, which differ from those of the layout before the ECO by at most 0.001 ps. The figures in the rest of this record, below the table, are from the release 1.0 layout, on which the same comparison passed with 30,504 figures. Each row gives the smallest margin of the models over the signed-off flat timing at any port of the mode and corner, positive where the model is the stricter. Every figure is rounded outward by 1 fs, which is the smallest margin that remains.

.. list-table:: Smallest margin over the flat timing, ps, ``compare.txt`` of ``make views`` in the release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Bound
     - Latest output
     - Earliest output
     - Insertion, latest / earliest
     - Smallest
   * - func SS
     - 5.851
     - 0.001
     - 0.001
     - 0.008
     - 5.858
     - 0.001 / 5.666
     - 0.001
   * - func TT
     - 3.903
     - 0.001
     - 0.001
     - 0.005
     - 3.907
     - 0.001 / 3.771
     - 0.001
   * - func FF
     - 2.630
     - 0.001
     - 0.001
     - 0.004
     - 2.633
     - 0.001 / 2.549
     - 0.001
   * - shift SS
     - 5.664
     - 0.001
     - 0.001
     - 0.008
     - 5.671
     - 0.001 / 5.666
     - 0.001
   * - shift TT
     - 3.769
     - 0.001
     - 0.001
     - 0.005
     - 3.774
     - 0.001 / 3.771
     - 0.001
   * - shift FF
     - 2.549
     - 0.001
     - 0.001
     - 0.004
     - 2.552
     - 0.001 / 2.549
     - 0.001
   * - capture SS
     - 5.851
     - 0.001
     - 0.001
     - 0.008
     - 5.858
     - 0.001 / 5.666
     - 0.001
   * - capture TT
     - 3.903
     - 0.001
     - 0.001
     - 0.005
     - 3.907
     - 0.001 / 3.771
     - 0.001
   * - capture FF
     - 2.630
     - 0.001
     - 0.001
     - 0.004
     - 2.633
     - 0.001 / 2.549
     - 0.001

Setup, the earliest output and the earliest insertion come from the timing without the clock port driver, which is 2.6 to 6.4 ps stricter. The latest output lies up to 0.48 ps above the flat figure at SS, because its load table bends at the flat load. Against the timing without the clock port driver the smallest margin is 0.001 ps in every mode and corner too. Every one of the 935 signal pins passed a rule in every mode, 3 clock pins, 431 outputs, 409 inputs with setup and hold, 5 inputs with a ``set_max_delay`` bound only, the 85 reserved ``prim_data`` bits and the 2 case-analysis pins. A few rows of func SS, flat against model in ps:

.. list-table:: Func SS, ``compare.txt`` of ``make views-update``, release build (layout of 5afe395)
   :header-rows: 1

   * - Figure
     - Flat
     - Earlier model
     - New model
   * - ``prim_valid`` setup, data rising
     - -101.3
     - -115.6
     - -95.4
   * - ``prim_valid`` hold, data rising
     - 175.9
     - 147.8
     - 175.9
   * - ``bin_valid`` latest output, rising
     - 490.0
     - 467.9
     - 490.1
   * - ``bin_valid`` earliest output, rising
     - 415.7
     - 467.9
     - 409.6

The earlier model in this table is the ``write_timing_model`` output of the same session (``work/func_ss/model.lib``), compared by ``scripts/compare_views.py`` as both halves of a pair. Over the nine modes and corners 30,450 of its 30,504 figures were kinder than the flat timing, every figure but the earliest insertion.

Stand-in top
------------

OpenSTA at the stand-in top read the pair of each mode and corner with ``-max`` and ``-min`` and warned of nothing. The earliest arrival at each output came from the early model and the latest from the late one, for example ``bin_data[0]`` rising at 393.606 and 463.315 ps in func at SS with 4 fF outside. Two more OpenSTA runs on the func SS pair, outside the comparison, gave these results:

- With ideal clocks the same arrivals were 339.49 and 127.54 ps, because OpenSTA takes the early model's earliest insertion (50.21 ps) and the late model's latest (335.77 ps) out of the arcs. The top must be timed with propagated clocks.
- With ``set_max_delay 888 -ignore_clock_latency`` from a top port on ``core_rst_n``, OpenSTA took the model's setup arc (158.82 ps against ``ring_clk``) as the check margin and gave a slack of 729.18 ps, the slack of ``core_rst_n`` in the block's own sign-off.

Fault run
---------

``make check-views-fault`` copies the func SS late model and makes the early model's rising arc of ``bin_valid`` 900 ps with ``tests/cases/views_early_bin_valid_late.sed``. The comparison failed on it as it must, from the Liberty text and at the stand-in top:

::

   FAIL  func_ss bin_valid output_min core_clk rise/rise: model 900.000 ps and 900.000 ps at the top, later than the flat timing's 415.700 ps
   FAIL  func_ss bin_valid output_min core_clk rise/rise: model 900.000 ps and 900.000 ps at the top, later than the clock-pin timing's 409.748 ps
   views_fault: the check failed on its fault

Abstract
--------

``make views`` ran ``scripts/check_abstract.tcl`` on the abstract of this run, which is unchanged from the committed one:

::

   #macroValidPlanarAp    = 3254
   #macroNoAp             = 0
   check_abstract: PASS  every one of 935 signal pins of pbx has an access point

Not checked
-----------

- The output arcs were compared at 4 fF outside each output only. At other loads they follow the output driver's load table with 5% added to the change, which no run has compared with a flat timing at that load.
- The requirements hold for the ``BUFx4_ASAP7_75t_R`` edge on the data inputs. A slower driver at the top was not timed.
- The written SDC files were not read back in this run.
- No router or timer other than OpenROAD and OpenSTA has read the abstract or the models.
- ``make signoff`` was not run. ``check-views`` and ``check-views-fault`` are now in its own checks.
