Proof of the functional scan cut
================================

The top's functional constraints disable the engines' ``scan_in`` pins
(until commit bf828c5 they also cut the paths into the scan flops' SI pins;
those paths are now timed as they stand). The cut is
proved on the placed netlists, with the scan flops in, by
``flow/scripts/prove_scan_cut.tcl``: every scan flop's SE and every engine's
``scan_en`` pin must be held at 0 by the level's functional constraints, and
the next-state function of every scan flop cell in use must not depend on SI
while SE is 0.

==========================================  ==============  ===============
Run                                         Enables at 0    Result
==========================================  ==============  ===============
top-15, functional constraints              8,140 of 8,140  proved
engine-grt-7's placement, functional        12,891 of       proved
                                            12,891
top-15, layout constraints                  0 of 8,140      failed
top-15, one flop cell reading SI with SE 0  8,140 of 8,140  failed
==========================================  ==============  ===============

The first two rows are ``make prove-scan-cut-top`` (8,136 scan flops and the
four engines) and ``make prove-scan-cut-engine``. The last two show the proof
failing on bad inputs, as it must: the layout constraints leave ``scan_en``
free, and a copy of the regular-threshold sequential library with the next
state of SDFHx1 changed to ``(!D * !SE) + (!SI)`` was reported as
``SDFHx1_ASAP7_75t_R reads SI with SE at 0``.

The cells in use are SDFHx1 to SDFHx3, all with the next state
``(!D * !SE) + (!D * !SI) + (SE * !SI)``, which is ``!D`` with SE at 0.

The proof covers the placed netlists. It is not run on the routed ones, where
repair could in principle drive an SE pin from another net.
