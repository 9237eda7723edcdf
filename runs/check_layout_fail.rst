Layout check: seen to fail
==========================

The layout check must fail on a layout that breaks a target, so we gave it two bad inputs.

First, a copy of the placed tile's DEF with the pin ``halo_n_data[0]`` moved from the north edge to the south edge (its ``PLACED`` point changed from ``( 91953 115541 )`` to ``( 91953 19 )``)::

    BLOCK=seaspray_tile DEF=/tmp/badcase/tile_pin_moved.def openroad -no_init -exit flow/checks/check_layout.tcl

    FAIL pin_sides: 1 misplaced, first {halo_n_data[0] (south)}
    9 passed, 1 failed

It exited with 1. Second, a DEF path that does not exist::

    FAIL layout: /tmp/badcase/none.def is missing
    0 passed, 1 failed

which also exited with 1. On the unchanged tile layout the same command passes all ten items and exits with 0.

While the check was written it also failed on the real layouts, each time for a cause in the check or in the floorplan. The chain walk first stopped at buffers and inverters that repair had put between two flops of a chain, so it now follows the nets through repeaters. At the top it found a slot channel 12.04 um wide, because macro places were rounded to the nearest site. Banks and the west slope macros now round down and tiles and the east slope macros up, so that no channel grows past 12 um.

The scan enable item was added later. It walks forward from the ``scan_en`` port through buffers and inverters and needs every scan flop's ``SE`` pin and every tile's ``scan_en`` pin to follow the port without inversion. That is what makes the functional mode's ``set_false_path -setup`` to the ``SI`` pins exact: with ``scan_en`` at 0 every flop captures ``D``. To see it fail we moved the ``SE`` pin of ``u_rhs.term[0][0]`` onto the net of a ``D`` pin in a copy of the placed tile's DEF::

    BLOCK=seaspray_tile DEF=/tmp/badse/tile_se_moved.def openroad -no_init -exit flow/checks/check_layout.tcl

    FAIL scan_enable: 1 enable pins off the port, first {u_rhs.term\[0\]\[0\]$_DFF_P_/SE not on scan_en}
    10 passed, 1 failed

It exited with 1, and passes on the placed tile (11 items) and the placed top (20 items) at commit c129636's flow.

The net name item was added after the sign-off command's flat timing of run top_7 warned on 1,001 lines of the top's SPEF (``pin clock_root:20 not found``) and timed the planned clock trunk with pin loads only. The planned trees named each new net after the buffer that drives it, and a reader that meets ``NAME:NODE`` may take it for the pin of an instance of that name, so those nets lost their parasitics. The item fails when any net has an instance's name. On the routed top of run top_7::

    BLOCK=seaspray_top DEF=.../top_7/final.def openroad -no_init -exit flow/checks/check_layout.tcl

    FAIL net_names: 1989 nets named as instances, first broadcast_rhs_axis_local_0 broadcast_rhs_axis_local_1 broadcast_rhs_block_0_local_0 broadcast_rhs_block_0_local_1

On that old layout the chain item failed as well (``chain 3 mixes {} clk``), because its clock trace is written for a placement and stops in the routed clock tree's pads. The trees now name their nets ``clock_net_LABEL`` and ``LABEL_near_N``, and the top placed by run top_8 passes all 21 items.
