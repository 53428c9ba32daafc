Floorplan check and flow stops
==============================

``scripts/check_floorplan.py`` holds the layout of commit 321132d to the floorplan and
scan targets, and the flow through global placement must stop on four faults. Each was
shown on a copy of the committed tree under ``build/``, changed by one edit.

Check on the placed layout
--------------------------

Every target but one passes::

    PASS  utilization at placement start 54.01% (target 54 +-2)
    PASS  core 144.18 x 110.43 um, aspect 1.306
    PASS  no macro turned by 90 degrees
    PASS  u_ref_store.u_ref_mem0.u_macro west side 16.20 um from the core edge or the next macro
    PASS  525 of 525 pins on their edge
    PASS  signals, clocks and pins on M1 to M7
    PASS  16 chains from scan_in to scan_out, one clock each
    PASS  8798 of 8798 scan flip-flops on a chain
    FAIL  chain lengths 330 to 565, at most 40.0% from their mean 549.9

The chains cannot meet the 15% rule as the interface fixes them. Chains 0 to 14 share
the 8,468 flip-flops of ``clk`` (564 or 565 each), and chain 15 holds the 330 of
``axi_clk``, 40% under the mean. With one clock to a chain, no split of 16 chains brings
both domains within 15% unless ``axi_clk`` has about 560 flip-flops. The rule or the
chain assignment has to change, and the miss stays until then.

Check on a bad layout
---------------------

A copy of the placed DEF had one reference macro turned by sed::

    sed 's/\(- u_ref_store.u_ref_mem0.u_macro fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FN/\1 W/' \
        build/place/place.def > build/failtests/check/turned.def

The check exits with 1::

    FAIL  no macro turned by 90 degrees (u_ref_store.u_ref_mem0.u_macro)
    FAIL  u_ref_store.u_ref_mem0.u_macro lies inside a keep-out of 2.16 um
    FAIL  no row enters the keep-out of u_ref_store.u_ref_mem0.u_macro
    FAIL  chain lengths 330 to 565, at most 40.0% from their mean 549.9
    FAIL

Flow stops
----------

Each copy ran ``make global-place``, which stopped in the floorplan step with exit 2.

.. list-table::
   :header-rows: 1

   * - Fault
     - Edit
     - Message
   * - unconstrained endpoint
     - output delays of ``dec_valid`` and ``dec_data`` removed from ``func.sdc``
     - ``check_setup found gaps in the constraints``
   * - constraint that matches nothing
     - ``[get_ports {dec_ready dec_ack}]`` in ``func.sdc``
     - ``get_ports: 'dec_ack' matches nothing``
   * - illegal macro
     - ``input_strip`` 5.0 in ``flow/settings.tcl``
     - ``macro u_ref_store.u_ref_mem0.u_macro stands 4.97 um from its west neighbour``
   * - unconnected supply pin
     - macro grid removed from ``flow/power.tcl``
     - ``PSM-0039 Unconnected instance u_plane_mem0.u_macro/VDD``, then ``PSM-0069``

The first run of the illegal-macro case stopped on the placement grid instead, since
the reference stack's x was not snapped to the site. The floorplan now snaps it, and the
14 um rule is the one that stops the run.
