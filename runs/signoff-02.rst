signoff-02: gate-level simulation, power and IR after the testbench change
============================================================================

In signoff-01 every gate-level run returned the INFO word (0x01000008) from every register read after reset. The
clock gate of the register port's read data opened and pulsed in the right cycle, but the registers loaded a stale
read mux. In the simulator's generated code the netlist's read-address decode, whose only input is ``reg_addr``, was
computed once at time zero and never again, because the testbench class writes ``reg_addr`` through its interface
and the simulator re-evaluated logic fed by such an input alone on no event. In the RTL the same decode shares a
process with register outputs and is evaluated normally, which is why the RTL runs and the equivalence proofs passed.

The testbench now copies each input that its class drives (both resets and the four register-port inputs) through a
process with no delay. The twelve RTL runs still pass, and CI passed on the change. The sign-off command then ran
gate-level simulation, power and IR on the layout of route-01 (commit 03113bc) in 20 minutes with 5 jobs:

.. code-block:: text

   gatesim      24 of 25 items passed (the remaining item asked for the pending row to be removed)
   power total  pass 31.27 mW on the run test=workload, mode func, corner TT
   ir drop/VDD  pass 0.42371 % (at most 2), 2.97 mV at clkbuf_leaf_9_core_clk (134.46, 67.23)
   ir drop/VSS  pass 0.447 % (at most 2), 3.13 mV at input4185 (20.088, 235.44)

Of the 31.3 mW, 26.0 mW is the SRAMs' stated power (eight times 3 mW and one 2 mW), which confirms that the SRAM views
without power groups add nothing of their own. The drop is fed at the 192 VDD and 176 VSS crossings of the chip's
assumed 20 um M8 straps with the block's M7 straps, and stays inside the block's 1.5% share of the 2% budget. Both
figures rest on the typical-only SRAM views and are estimates. The pending rows for gate-level simulation, power and
IR were removed.
