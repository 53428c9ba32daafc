Cattail-IFD integration notes
=============================

One ``cattail_ifd`` macro sits in each encoder core, between the motion-refinement
stage, which feeds its three input streams, and the mode-decision stage, which takes its
decisions. These notes list what the core integrator must provide and what the macro
assumes.

Clocks
------

``clk`` and ``axi_clk`` come from one source. In functional operation ``axi_clk`` is
``clk`` divided by 2, with its rising edges aligned with every other rising edge of
``clk``. Paths between the two clocks are timed as single-cycle paths of 889 ps, with no
synchronizer, so the two clock trees at chip level must keep that alignment.

In scan shift the chip must drive both clock ports from its scan clock, bypassing the
divider. A divider clocked by the scan clock would give the ``axi_clk`` chain only half
the shift edges of the ``clk`` chains, and its own flip-flop would shift data too, so
every pattern would load wrongly.

The macro's insertion delay is at most 350 ps on both clocks, and its skew over all
registers and macro clock pins within 80 ps. Port budgets count from the mean clock
arrival at the registers, so a neighbour balanced to the same insertion delay sees the
budgets as stated in the interface description.

Decision receiver
-----------------

The registered copy of ``dec_ready`` freezes the whole pipeline. The receiver must hold
``dec_ready`` high whenever it has room, and must never wait for ``dec_valid`` before
raising it (Cattail-IFD interface, section Rules for the decision receiver). A receiver
that does deadlocks the block.

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronous to their clocks and may be asserted
separately. During a core reset all three senders must withdraw valid and discard every
unit that the block has not decided. After it they restart together with a new unit
(Cattail-IFD interface, section Resets).

Rate table
----------

Software follows the COMMIT sequence of the interface description to change the table.
The table after reset gives sensible decisions without software.

Memories
--------

The seven register-file macros (``fakeregfile_128x64`` and ``fakeregfile_32x46``) are
modelled by the project's own behavioural models. Read data appears after the ``rclk``
edge that samples ``ren_in`` high and holds while ``ren_in`` is low. The stall relies on
that hold. A macro delivered for the chip must behave the same way. The macros' timing
views are typical only, so every timing figure that involves a macro pin is an estimate,
derated by 10% in the constraints.
