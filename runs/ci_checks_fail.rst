Flow checks: seen to fail
=========================

The placement stage of both levels must stop on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an unconnected supply. Before commit e4114a3 it stopped only on an illegal macro, through ``check_placement``, and on a broken grid, through ``check_power_grid`` in the power grid stage. A warning while the SDC was read, an untimed endpoint and a cell whose supply pin was on no net all went through.

Placement now reads the SDC with ``read_constraints``, which stops the stage on any warning of the reader, and ends with ``check_supplies`` and ``check_constraints`` (both in ``flow/lib/common.tcl``). ``check_supplies`` wants every supply pin on a net of its kind and runs ``check_power_grid`` on VDD and VSS with the cells placed. ``check_constraints`` runs ``check_setup`` for unconstrained endpoints, unclocked registers, clocks, loops and generated clocks.

At the top ``check_setup`` also lists the D pins of the two reset synchronizers (``u_reset.u_reset_sync.first$_DFF_P_/D`` and ``u_ahb.u_reset_sync.first$_DFF_P_/D``) as unconstrained, although ``set_max_delay 1000`` from ``rst_n`` and ``hresetn`` times them (``rst_n`` to its synchronizer has +657 ps at placement). So an endpoint that ``check_setup`` lists passes only where a constrained path still reaches it, and the top's log says::

    check_constraints: 2 listed endpoints timed by path delays

The top's floorplan still reads its SDC plainly, because the setup exception to ``*/SI`` matches nothing until the flops are swapped to scan flops.

Bad inputs
----------

Each bad input was given to the placement script alone, in a copy of the checkout whose ``build/`` held the power grid database of the same commit.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bad input
     - Stage stopped with
   * - constraint that matches nothing
     - tile, ``get_ports dot_*`` changed to ``get_ports dots_*`` in ``seaspray_tile.ports.sdc``
     - ``1 warnings while reading constraints/seaspray_tile.func.sdc, first: [WARNING STA-0366] port 'dots_*' not found.``
   * - unconstrained endpoint
     - tile, both ``set_output_delay`` lines of ``dot_*`` removed
     - ``constraints leave 64 gaps, first {dot_sum[0] untimed} ...``
   * - unconnected supply
     - tile, the VDD pin of ``_058619_`` (INVx1) taken off its net in the power grid database
     - ``1 supply pins off their nets, first _058619_/VDD``
   * - illegal macro
     - top, ``u_bank_03.u_macro`` moved 10 um east, into its tile ``u_tile_03``, and fixed there
     - ``[WARNING DPL-9520] Macro and fixed cell overlap check failed (1).`` and ``[ERROR DPL-0033]``

Each exited with 1 and wrote no placement. The unchanged inputs place as before (tile +47.4 ps, top -584.1 ps of setup slack), with both new checks clean.

A cell moved half a row off its rails in the placed tile also failed ``check_power_grid`` (``Check connectivity failed on VSS``), so a supply cut off by placement is caught as well.

Equivalence
-----------

``make ci-equivalence`` proves the placed tile against its RTL. The script was also given the same placed netlist with one gate changed, ``_053650_`` from AND2x2 to OR2x2. The equivalence checker found a difference at ``dot_sum[13]`` and exited with 1. The unchanged netlist is equivalent, in about 25 s.

Not checked
-----------

A macro off the site grid passes ``check_placement``. The database unit is 1 nm, the kit's manufacturing grid, so no macro can be off that grid. Macro orientation is left to the layout check, which wants every bank mirrored to face its tile.
