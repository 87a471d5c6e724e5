Engine equivalence after synthesis
==================================

The synthesized engine netlist (71,166 cells, ``LANES`` = 6) was proved equal
to its RTL by ``make eqcheck-engine``, which writes the RTL as a reference,
runs the checker with the synthesis stages as hints, and passes only on exit
0. It took 11 s on 8 threads::

    [eqcheck] No difference was found.
    [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
    replace, with registers free (not paired one to one), ...

To see the check fail, one AND2 of lane 4 was changed to an OR2 in a copy of
the netlist. The same script then failed and named the gate::

    [eqcheck] diagnosis: suspect: gen_lane[4].u_value_lane._1572_ (OR2x2_ASAP7_75t_R) ...
    [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
    equivalence of scu_engine: FAILED (exit 1)

Not checked: the placed netlist with its scan flops (``scan_en`` held at 0,
scan outputs removed), and the top.
