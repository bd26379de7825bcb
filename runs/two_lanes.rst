Two lanes to GDS (R7)
=====================

R7 is the two-lane RTL taken from synthesis to GDS and hand-off in about three minutes. The macro row keeps the
leg gap and the centre group where four lanes put them: lane 0 ends at the gap and lane 1 starts east of the
centre group, so both lanes sit beside the centre and no pin moves.

Placement::

    placed instances 78,622, utilisation 57.9 %, check_floorplan PASS
    worst slack -23.3 ps, total -33.6 ps, all in u_depth_walker's 32-bit ripple adder

The placed slack is within the stage's goal of -55 ps, and the repair after the clock tree closes the adder path.

Clock tree. The builder has no bound between clocks: ``axi_clk`` (98 registers) first arrived 185 to 224 ps
before ``clk`` at the crossing registers and failed hold across the crossing by 150 ps. The clock-tree hook now
adds buffers at the ``axi_clk`` root until its registers' mean arrival is within 12 ps of the ``clk`` registers
that exchange data with them (nine buffers here). The SRAM clock pins are taken off the tree before it is built
and each is driven from its own buffer on the register tree afterwards. Hanging a pin straight on a register leaf
broke the 60 ps clock slew limit at the typical corner.

Final and sign-off timing (``signoff run --only slack,electrical,clocks``, 22 min)::

    PASS  slack        setup_slack_func_SS_ns 0.082107, hold_slack_func_FF_ns 0.012335
    PASS  electrical
    PASS  clocks       clock_skew_ns 0.02243, port_skew_ns 0.0079, clock_slew_ps 23.5

=======================  =====================
figure                   R7
=======================  =====================
setup, sign-off, SS      +82.1 ps
hold, sign-off, FF       +12.3 ps
shift setup, SS          +677 ps
router DRC, antenna      0, 0
final instances          91,151
hold buffers             16,119
SLVT share               4.45%
scan shift               16 chains, 13,939 flops, PASS
static drop (placed)     VDD 2.26%, VSS 2.50%
=======================  =====================

Open:

- The hold repair added about 16,000 buffers, almost all on functional paths at the 20 ps margin. We have not yet
  found which paths need them.
- After routing, ``clk`` arrives 20 to 26 ps earlier than estimated and ``axi_clk`` does not, so the balance at
  the crossing moved to +7 ps. The crossing still passes.
- The SRAM clock pins arrive about 30 ps after the register mean.
- Drop figures are vectorless; drc, lvs, power and ir were not run on R7.
