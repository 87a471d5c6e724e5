Engine equivalence after synthesis
==================================

The synthesized engine netlist (71,166 cells, ``LANES`` = 6) was proved equal
to its RTL by the ``equivalence-engine`` target of ``flow/flow.mk``. The target
writes the RTL as a reference, runs the equivalence checker with the
synthesis stages as hints, and passes only when the checker exits with 0. It
took 11 s on 8 threads and ended with the verdict equivalent, the registers
matched freely rather than one to one.

To see the check fail, one AND2 of lane 4 was changed to an OR2 in a copy of
the netlist. The same target then failed with exit 1, verdict not
equivalent, and named the changed gate (``gen_lane[4].u_value_lane._1572_``)
as the suspect. The checker's lines of both runs are among the log excerpts in
the tool notes.

Not checked: the placed netlist with its scan flops (``scan_en`` held at 0,
scan outputs removed), and the top.
