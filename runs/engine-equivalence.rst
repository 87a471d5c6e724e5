Engine equivalence
==================

The engine's netlists are proved equal to its RTL at two points of the flow:
after synthesis (``make equivalence-engine`` in ``flow/flow.mk``) and after
layout and the port buffer ECO (``make equivalence-engine-routed`` in
``scripts/equivalence.mk``). Both targets write the RTL as a reference, run the
equivalence checker with the synthesis stages as hints and pass only when the
checker exits with 0. A difference, no answer within the budget, a time-out or
a missing input fails the target. Registers are matched freely rather than one
to one, and the three SRAM types (seven macros) are compared at their pins.

The routed target reads the ECO's ``eco/6_final.v`` under
``build/flow/scu_engine/results/asap7/scu_engine``. You can point it at
another netlist with ``ENGINE_ROUTED_NETLIST=FILE`` and at other synthesis
stages with ``ENGINE_EQUIVALENCE_STAGES=DIR``. It holds ``scan_en`` and
``test_mode`` at 0, and takes the eight ``scan_out`` bits off both the
reference and a copy of the netlist, since the RTL ties them low and layout
stitches the chains to them. It runs on 4 threads (``EQUIVALENCE_THREADS``)
within a budget of 900 s (``EQUIVALENCE_BUDGET_S``).

Results
-------

All rows ran on 4 threads. The times are the whole target, reference included.

=============================  ==================================  ===========  ======
Netlist                        Content                             Result       Time
=============================  ==================================  ===========  ======
synthesis (``scu_engine.v``)   71,166 cells and 7 SRAMs, 12,891    equivalent   11 s
                               flops
after the ECO (``6_final.v``)  77,257 cells and 7 SRAMs, 12,891    equivalent   14 s
                               scan flops in 8 chains, clock
                               tree, hold buffers
after the ECO, one gate        as above, ``u_coiterator._0724_``   not          86 s
changed                        AND2 changed to OR2                 equivalent
after the ECO, budget of 2 s   unchanged                           no answer,   3 s
                                                                   failed
ECO netlist path missing       none                                failed       0 s
=============================  ==================================  ===========  ======

The ECO netlist proved here (sha256 ``1805e5a0f445``) was laid out from the
synthesis of the present engine RTL, whose files matched the checksums in the
synthesis stamp. Fill and tap cells are not in it, because the flow writes
the netlist without physical-only cells.

The routed proof compared 303 output bits (311 less the scan outputs) and
843 SRAM pins, with 12,954 storage bits in the reference against 12,892 in
the netlist (the SRAM contents are not among them). The synthesis stages were
accepted as hints for the routed netlist too, although layout has swapped
every flop for a scan flop and resized or buffered many cells.

The changed gate was caught as a difference, though the checker named a
gate of the register file as the likely cause rather than the changed one. An
earlier check of the same kind after synthesis changed one AND2 of lane 4 to
an OR2 and failed as well, naming that gate. The checker's own lines of the
synthesis runs are among the log excerpts in the tool notes.

Fix in the equivalence script
-----------------------------

The first routed run stopped before the proof. The script removes the scan
outputs from its copy of the netlist with ``flow/scripts/drop_outputs.py``,
which it looked for relative to its own working folder and so never found.
The synthesis target had never removed a port and did not show it. The
script now finds drop_outputs.py from its own location, checks every input before
it starts, starts each run from an empty folder and bounds the proof with a
time-out beside the checker's own budget.

Not checked
-----------

* The scan path. With ``scan_en`` and ``test_mode`` at 0 the chains, their
  order and the test-mode bypasses are outside the proof. They are left to
  the scan shift simulation (``make scan-shift-engine``), which was not run
  for this record.
* Register pairing. Registers are matched freely: the proof shows that every
  power-up state of the netlist acts as some power-up state of the RTL, and
  does not pair registers one to one.
* The SRAM macros' contents and timing, which are compared only at their pins.
* Fill and tap cells, which are not in the netlist.
