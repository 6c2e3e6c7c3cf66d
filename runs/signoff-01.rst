signoff-01: the first whole sign-off run
=========================================

The sign-off command ran every check in both modes on the layout of route-01 (flow of commit 03113bc, RTL of commit
0f7f654) in 41 minutes with 8 jobs, and recorded its figures in runs/signoff.csv. Its verdict:

.. code-block:: text

   SIGNOFF FAIL acm (not signed off): 25 passed; failed: gatesim, power, ir; open: mutants

An earlier attempt on the first routed layout could not read the final netlist at all, because an SRAM clock buffer
and its net shared a name, and it found 68.9 ps of slew at the gains macro's clock pin. Both were mended in the clock
tree script before this run (see route-01).

Timing, clocks, electrical rules, parasitics, crossings, structure, equivalence (equiv and rtl), placement, grid,
routing, DRC, LVS, bench, coverage, faults and goals pass. From the report:

.. code-block:: text

   hold/func/FF   0.000487 ns (at least 0), u_integrator.u_sequencer.g_pair[2].even_entry[15] ...
   hold/func/SS   0.005071 ns (at least 0), reg_wdata[4] to u_registers.shift[4]
   port_skew/func/SS/core_clk  0.010643 ns (at most 0.05)
   slew/func/TT   37.76 ps (at most 60), 0 of 12936 pins over
   figures: setup_slack_ns=0.042715 hold_slack_ns=0.000487 synth_cells=47841 die_area_um2=40132

The gate-level simulation fails every run on both netlists from every start state. After reset each register read
returns 0x01000008, which is the INFO word that the read-data registers load while their clock gate is held open in
reset, so the gated read data never loads again:

.. code-block:: text

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: ... STATUS 01000008 is not a possible state

The RTL passes the same runs, and the final netlist is proved equal to the synthesized one and to the RTL. The same
synthesized netlist, compiled with one added monitor that only prints signals at each cfg_clk edge, passed the
workload run, and replacing the simulation model of the clock-gate latch by an equivalent one did not help. An
event-ordering fault of the zero-delay simulation around the register port's gated registers is suspected; the cause
is not found. Power and IR need the same workload run on the final netlist, so neither was measured. The mutant bar
stays open at 25 of 30 with the survivors argued in signoff/pending.

Hold at FF passes by 0.5 ps. The next layout should add margin there, where the sequencer's walker registers meet
the scan-shift hops.
