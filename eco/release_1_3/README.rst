===========================================
Release 1.3's metal-only change, as it ran
===========================================

This folder keeps the files of release 1.3's metal-only change of release
1.2 (the acquisition marker and the REVISION register, made with spare
cells), copied unchanged from commit 225102b, at which they ran in run 38.
They are not part of the build, of ``make signoff`` or of CI, and they do
not run at any later commit: the layouts that they change are release
1.2's, and release 1.4 builds both levels from RTL that already holds the
change. To run them, check out commit 225102b, where they stand in
``eco/`` and ``signoff/``, and run ``make signoff`` there with an empty
``build/``.

==========================  ==================================================
File                        At commit 225102b
==========================  ==================================================
``signoff.sh``              ``eco/signoff.sh``: release 1.2 rebuilt, changed
                            and signed off (``make signoff``)
``eco.mk``                  ``eco/eco.mk``: base check, the change of each
                            level, the changed sources and the layer check
``base.sha256``             ``eco/base.sha256``: checksums of release 1.2's
                            final layouts and netlists, written by
                            ``make eco-base-record`` from a build of release 1.2
``bdm_part_change.tcl``     ``eco/bdm_part_change.tcl``: the partition's
                            change on its spare cells
``bdm_top_change.tcl``      ``eco/bdm_top_change.tcl``: the top's change
``rtl.patch``               ``eco/rtl.patch``: the change in the RTL
``tb.patch``                ``eco/tb.patch``: the testbench's checks of it
``model.patch``             ``eco/model.patch``: the model's
``eco_design.py``           ``eco/eco_design.py``: the sources list of the
                            changed design
``bdm_part_eco.toml``       ``signoff/bdm_part_eco.toml``: sign-off
                            configuration of the changed partition
``bdm_top_eco.toml``        ``signoff/bdm_top_eco.toml``: of the changed top
==========================  ==================================================

The general metal-change scripts of ``eco/`` (``metal_eco.tcl`` and the
scripts beside it) remain in use at the newest commit.
