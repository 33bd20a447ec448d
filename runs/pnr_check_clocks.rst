Clock check on a bad database
=============================

``scripts/check_clocks.tcl`` measures, at one mode and corner a session, the insertion delay and skew at
the registers of each clock and at the SRAM clock pins, the distance of every register on a port path from
the clock's mean arrival (allowed 5% of the period or 30 ps, whichever is more), and, when the SDC sets
``set_max_transition -clock_path``, the slew at every clock pin. ``make check-clocks`` runs it in every mode
at the slow, typical and fast corners on the final layout.

It was first run on a database known to be bad: the probe of ``pnr_gate_clones``, whose clock gate clones
drive their registers late and with slow edges, with placement parasitics written as SPEF (func mode, slow
corner). It failed, as it should, with 1,506 failures::

    clock clk mode func corner slow: 4402 registers, insertion 266.3 to 371.6 ps, mean 309.6, skew 105.2 ps
    clock clk: 605 port registers, at most 55.5 ps from the mean (allowed 53.6)
    clock clk: SRAM clock pins 285.1 to 309.8 ps, -24.5 to 0.2 ps from the register mean
    clock hclk mode func corner slow: 73 registers, insertion 91.3 to 93.7 ps, mean 92.3, skew 2.4 ps
    FAIL u_trainer.g_skid[0].entry_q[106]$_DFF_P_/CLK is 55.1 ps from the mean of clk
    FAIL clock slew 159.0 ps at u_trainer.g_skid[1].u_gate.u_icg_0/CLK, over 60 ps
    clock slew mode func corner slow: 4584 pins, worst 243.5 ps at u_trainer.g_work[1].u_gate.u_icg_3/CLK, limit 60 ps
    check-clocks: 1506 failures in mode func at corner slow

It has not yet run on a routed layout, since the detailed route trial did not end in this pass.
