t1: scan swap stopped at the floorplan
======================================

The first synthesis of the full RTL gave 40,238 cells and 9,620 um2 with the macros. The floorplan stage then
stopped in the scan swap::

    Design area 9724 um^2 44% utilization.
    source flow/dft/scan_swap.tcl
    Error: floorplan.tcl, 157 scan: _68548_ is a DFFHQx4_ASAP7_75t_L, which has no scan twin

Yosys had mapped flops to DFFHQx4, which has a Q output and no scan flop of the same function. The platform sets
``DONT_USE_CELLS`` in its own configuration, so our entry in ``flow/config.mk`` was overwritten. The Makefile now
passes the list, with ``DFFHQx4_ASAP7*`` added, on make's command line, and every flop maps to DFFHQNx1, whose scan
twin SDFHx1 has the same inverted output. Run t3 swapped all 5,575 flops.
