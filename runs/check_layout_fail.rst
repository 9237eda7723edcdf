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
