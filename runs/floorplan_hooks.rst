..
   ==========================================================================
   floorplan_hooks.rst  Runs stub-1 to stub-3, the floorplan hook scripts
   ==========================================================================

=====================================
Runs stub-1 to stub-3: floorplan hooks
=====================================

The hook scripts were first run on a scratch netlist with the real ports,
the nine macros and the clock structure of the specification, before the
RTL was integrated. Three faults were found and fixed there.

1 Stock macro placer against the keep-outs
==========================================

With all nine macros placed and locked by ``floorplan.tcl`` and the halo
and channel blockages added in the same script, the flow's macro placer
stopped::

    [INFO MPL-0062] Found fixed macro state_fir.genblk1.g.macro.
    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

Without the blockages it reports ``MPL-0017 No unfixed macros`` and skips.
The blockages were moved to ``keepout.tcl``, run after the macro placer.
The fixed clock root cells later met the same placer (``MPL-0050 Found
fixed non-macro instance``) and went to ``clock_root.tcl`` after the rows
are cut.

2 Metal5 straps on the ends of the supply pins
==============================================

With a uniform strap pattern over the macros, pdngen left vias out where a
VDD strap only touched the end of a VDDARRAY! pin::

    [WARNING PDN-0110] No via inserted between Metal4 and Metal5 at
    (112.3900, 960.6100) - (116.8000, 960.7200) on VDD

The grid script now reads each macro's VDD! reach and VDDARRAY! start from
its LEF and sets the offset so that the first VDD strap lies inside the
VDD! pins and the second clear of the gap. The warnings are gone, and a
query of the straps found a VDD strap inside the VDD! pins of each of the
nine macros.

3 Open supply and scan pins after placement
===========================================

``check_flow.tcl`` failed on the first placed database:

=====================================================  ======  ======
Finding                                                Before  After
=====================================================  ======  ======
supply pins of repair buffers not on the grid          2,274   0
unconstrained endpoints (open scan data pins)          595     0
=====================================================  ======  ======

The flow adds buffers in placement without supply connections, so
``connect.tcl`` runs global_connect after detailed placement. scan_replace
leaves the scan enable and scan data pins open, so ``scan.tcl`` ties each
scan enable to scan_en and each scan data pin to the flop's own output
until the chains are stitched.
