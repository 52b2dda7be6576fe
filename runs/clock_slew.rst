Clock-pin slew
==============

Sign-off's clock check holds every clock pin to 60 ps of slew at TT. Run
route-1 missed it on 16 pins and the baseline base-1 on 9, all on one leaf
net::

    clocks slew/func/TT fail 72.848 ps (at most 60), u_rotator/ram_address[3]$_DFF_P_/CLK; 16 of 9816 pins over
    clocks slew/func/TT fail 69.587 ps (at most 60), u_rotator/ram_address[7]$_DFF_P_/CLK; 9 of 9816 pins over

Cause
-----

The leaf in route-1 was ``clknet_leaf_160_clk_regs``. Its BUFx12f at
(262.2, 72.1) drove 17 register clock pins and the clock pin of the rotator's
phasor SRAM at (283.5, 41.7), which ``flow/cts.tcl`` had hung on the register
leaf whose driver lay nearest. The SRAM pin added its own load and about
50 um of wire on top of a full cluster, so the edge at the far registers
slowed past the limit. The register leaves themselves (16 sinks within
40 um) stay well under it, so the cluster settings were not the cause.

Fix
---

Each SRAM clock pin now gets a leaf buffer of its own (``clkbuf_macro_N``,
BUFx12f), placed 4 um outside the macro edge that holds the pin, and no SRAM
pin loads a register leaf. The buffer is driven two levels above the nearest
register leaf, which also clocks the SRAM early for its hold (see
``hold_buffers.rst``). The SDC sets no ``set_max_transition -clock_path``,
so no project script of its own is needed for clock slew: sign-off's clocks
check reads every clock pin at every corner and mode.

The clock check on the final layout of route-2 is in that run's sign-off
record.
