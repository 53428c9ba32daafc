Metal-only change trial on release 1.5
======================================

Release 1.5 is accepted as a base for metal-only changes only once a change made in
metal on its routed layout passes sign-off's frozen check with its base layers unchanged
(Cattail-IFD specification, section Metal-only change flow). The trial sets revision
0x02: bit 0 moves from its high tie cell to its low one, bit 1 the other way. It starts
from the routed 1.5 layout of commit 3070c50 (DEF SHA-256 d1aa5a7f, the layout signed off
in ``runs/spare_layout.rst``). The trial is not released.

Stage
-----

``make GRADE=spare metal-change`` runs the stage in two sessions of the router. The first
reads the routed DEF with its fill, fixes every cell, frees each source pin and connects
the target pin, then turns every other net into special wires with the exact shapes of
its routing, so that global and detailed routing take them as obstacles, and routes the
two moved nets. A free tie output stands on a net of its own with no other pin, and that
net goes to the pin that its partner left, so that net names and count stay as they
were. A script then copies the moved nets' entries into the start DEF and fails unless
those are the only entries that differ. The second session reads the result and writes
the database and netlist. The stage took about 10 s, 3 s of it in detailed routing.
Repeated runs on an earlier 1.5 layout gave the same DEF and netlist.

::

    metal change: _09448_ from u_axi_regs.g_revision[0].u_cell.u_high/H to u_axi_regs.g_revision[0].u_cell.u_low/L
    metal change: _09469_ from u_axi_regs.g_revision[1].u_cell.u_low/L to u_axi_regs.g_revision[1].u_cell.u_high/H
    metal change: revision 0x02
    metal change: 39492 nets held, 2 routed

A ``diff`` of the start and the changed DEF shows 40 lines in four NETS entries: the two
moved nets with new connections and wires, and the two free outputs' nets, which changed
pin and have no wires. Components (fill included), pins, special nets, vias and
blockages are identical. The comparison failed as it should on three edited copies: one
coordinate changed in another net, a component renamed and a net added.

Sign-off of the trial
---------------------

``make GRADE=spare metal-change-signoff`` runs
``signoff run signoff/cattail_ifd_spare_trial.toml --only frozen,routing,drc,lvs`` with
its own ``--out`` (339 s, exit 0). Its ``[frozen]`` table names the routed 1.5 DEF and
keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``::

    PASS metal change: the frozen check counts 2 nets rerouted, the nets moved
        (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2)
    SIGNOFF PARTIAL cattail_ifd_spare_trial (not signed off): 4 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` unchanged;
       ``nets_rerouted`` 2, cells added, removed, resized and moved 0
   * - routing
     - 0 of 39,496 nets open, 0 violations, 0 shorts
   * - DRC
     - GDS equal to the database, 258 rules run, nothing beyond a stock block's markers
   * - LVS
     - 0 shorts, 0 of 39,498 nets open, 0 of 527 ports unlabelled

The target fails unless ``nets_rerouted`` equals the nets that the stage routed. It
failed on release 1.4's report (44,739 rerouted), on a missing report and on a report
without a frozen check.

Identifier read
---------------

``make GRADE=spare revision-read`` resets the changed routed netlist with the kit's cell
models and reads word 0 over AXI4-Lite::

    PASS revision-read: build/grade_spare/metal_change/final.v, word 0 reads 0xca710002 after reset

On the unchanged 1.5 netlist the same run fails (``reads 0xca710001, expected
0xca710002``) and passes when told to expect 0xCA71_0001. ``spare-check`` with
``EXPECT_REVISION=0x02`` passes on the changed DEF: every spare group is still tied and
stitched, and the revision pairs read 0x02.

Not covered
-----------

Sign-off's DRC runs the kit's deck on 36 of the die's 154 windows of 10 um, and none of
the target's windows held the changed wires (x 109.8 to 111.7 um, y 3.8 to 5.3 um). A
second draw, ``signoff run signoff/cattail_ifd_spare_trial.toml --only drc --seed 1``
with its own ``--out``, took a window over 104.0 to 114.8 um by 0.05 to 9.96 um (read
from the window's GDS), which holds them, and passed (487 s)::

    PASS  drc          3 of 3 items passed, 487 s

Before that, a window of 14 x 12 um around the change was cut from the start and the
changed GDS and run through the platform's KLayout deck. Both gave the same 3,098
markers, 29 of them touching the changed area. That was a side run.
The trial's sign-off leaves out timing and function, because the read of
0xCA71_0002 would fail the testbench's identifier check. A change that uses spare gates
needs its own timing and function sign-off.
