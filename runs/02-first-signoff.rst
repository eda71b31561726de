Run 02: first whole sign-off run
================================

``signoff run signoff/qdu.toml`` on the layout of run 01. Lock, design,
bench, coverage, size and the GDS checks passed, and most layout and timing
checks passed but for rows of ``signoff/pending`` under which nothing failed
any more. The real faults were these.

Crossings. Every flop with a synchronous reset was reached from a reset pin::

    fail reset/core_rst_n: apb_rst_n to u_apb.apb_pready: stage 1 of 2
    (u_apb.apb_pready) must feed one flip-flop of its own clock and nothing
    else ... and 1506 more

The reset synchronizers asserted asynchronously, and their output fed the
synchronous resets, so an assertion could reach thousands of data inputs
between clock edges. Each pin is now sampled as data by a plain two-flop
synchronizer, the handshake outputs are gated by the pin and by the
synchronized reset, and a reset pulse must last at least four cycles of its
clock. The testbench was changed to match and passes all nine runs.

Shift mode. Removal failed at the old synchronizer's reset pins, and hold
failed on the paths from ``scan_in`` to the first flop of each chain::

    fail removal/shift/SS: -0.047973 ns ... core_rst_n to u_core_reset_sync.first_stage
    fail hold/shift/SS: -0.021295 ns ... scan_in[8] to u_scoreboard.gen_bank[5].value_3[60]/SI

The tester holds both resets inactive while it shifts, which the shift
constraints now state by case analysis. The functional constraints give the
scan inputs real delays against their chain's clock in place of a false hold
path, so the flow's hold repair pads them.

Structure. 24 APB inputs that the register map never reads (the byte offset,
the upper write data and strobes) are now listed with their reason.

The rest of the run passed its checks: mutants (with seven survivors noted),
gate-level simulation, equivalence, the RTL check, routing, grid, DRC and LVS
(the memories as black boxes), power (94.3 mW on the workload) and IR drop.
Setup slack was +100 ps at the slow corner.
