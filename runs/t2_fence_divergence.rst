t2: global placement diverged in the crossing fences
====================================================

With scan flops in the netlist, global placement did not converge at a target density of 0.6, nor at 0.5. The
overflow of the two fenced strips S1 and S2 stayed at 1.044 and the placer stopped with GPL-0305.

The macro keep-outs were hard placement blockages at that time. The placer counts a blockage's area inside every
region, the fences included, so each strip looked fuller than its 544 flops and never reached its density. The
keep-outs are now the rows that tapcell cuts around each macro (``MACRO_ROWS_HALO_X`` and ``_Y`` of 2 um), with no
placement blockage, and each strip is sized for its flops at a density of 0.5 (``PSCH_FENCE_DENSITY``) with a
4.32 um column for the port buffers between the strip and its edge. Run t3 placed with these settings.
