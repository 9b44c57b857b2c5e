t4: first clock tree and global route
=====================================

``make route`` on the flow of commit 1f9abc3 (unchanged since a636680), 8 threads, from the placement of run t3. The
clock tree stage took 1,708 s and inserted 4,466 hold buffers at a 10 ps margin. The run was stopped during the
timing repair of global routing, before detailed routing, because the clock tree is not yet fit for sign-off.

Clock tree
----------

The stage's own report, written before the constraints are read again after the tree, shows the tree's problem::

    Clock clk
     453.20 source latency u_wheel.u_flow_store.entry_valid[3][3]$_SDFF_PP0_/CLK ^
    -175.20 target latency gen_flow_bank[1].u_flow_bank.u_clock_gate.u_cell/CLK ^
     300.28 setup skew

The SRAM wrappers' clock gates are sinks of the same tree as the flops and are reached about 280 ps earlier, and
the fenced crossing strips sit about 50 ps above the mean arrival, which misses the 62.5 ps rule for port
registers at some corners. The next run builds the group trees to a plan: the macro clock gates are taken off the
tree before it is built and hung on the register tree afterwards, as the clock-tree notes for ASAP7 advise, and the
strips' flops are balanced like any other group.

Global route
------------

Global routing (R9) has no overflow on any layer. The crossing bus shows on M6, as planned::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              481879        203288           42.19%             0 /  0 /  0
    M3              632648        205818           32.53%             0 /  0 /  0
    M4              487042        165611           34.00%             0 /  0 /  0
    M5              519873         45586            8.77%             0 /  0 /  0
    M6              377893        171846           45.47%             0 /  0 /  0
    M7              384072          3023            0.79%             0 /  0 /  0
    Total          2883407        795172           27.58%             0 /  0 /  0

Total wire length 545 mm on 51,955 nets. Timing repair at global route started at -57.8 ps of setup slack and had
reached -26.4 ps after 150 iterations when the run was stopped; the worst endpoints are lane write words, as at
placement.

Not run: detailed routing and everything after it.
