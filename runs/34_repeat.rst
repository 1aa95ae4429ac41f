Run 34: run 33 built again from the repository
===============================================

Run 34 built the current RTL from synthesis on a new machine, at 8 threads, with the flow of
1b0e729 (``make .../5_2_route.state PCU_THREADS=8 PCU_DRT_STOP_BY=06:00`` at 2afc080, whose
changes from 1b0e729 are documents only). It was stopped when its global routing and repair had
written ``5_1_grt.odb`` and detailed routing began, so that the machine's one detailed routing
at a time (about 40 GiB) went to run 35. Run 35 and a CI trial ran beside it, so its stage
times are longer than the flow needs alone.

Against run 33
--------------

=====================================  ==========================  ==========================
Figure                                 Run 33                      Run 34
=====================================  ==========================  ==========================
Synthesis                              153,052 cells, 34,519 um2   153,052 cells, 34,519 um2
Placement (``make flow-reports``)      155,498 cells, -5.6 ps,     155,498 cells, -5.6 ps,
                                       TNS -52.6 ps, hold +0.1 ps  TNS -52.6 ps, hold +0.1 ps
Accumulator at placement               3,073 um2, loop +186.3 ps   3,073 um2, loop +186.3 ps
Clock trim                             753 buffers, 7 groups out   753 buffers, 7 groups out
Hold buffers after the tree            4,915                       4,915
GCells over capacity after 5, 10       680, 95                     680, 95
extra iterations of global routing
Global routing                         no overflow after 12,       no overflow after 12,
                                       2,242,722 um                2,242,722 um
After the repair with global routes    -10.4 ps, TNS -0.054 ns,    -10.40 ps, TNS -54.45 ps,
                                       hold -3.4 ps                hold -3.44 ps
=====================================  ==========================  ==========================

Every figure repeats run 33's, so the flow repeats at 8 threads from the repository on a new
machine, and run 33's figures, which were read while its logs existed, stand on a build that
can be read again. The global routing stage took 77.3 minutes here (run 33: 66.8, with less
beside it).

.. figure:: 34_congestion.jpg

   Run 34's global-route usage after the repair (``make flow-congestion`` on ``5_1_grt.odb``).
   The channel between the SRAM columns and the band south of the cluster are the fullest
   parts; the L's southeast corner, with few cells, is the least used.

.. figure:: 34_grt.png

   Run 34's cells and SRAMs after global routing and its repair (``make flow-picture``).

Not run or not settled
----------------------

- Detailed routing and every stage after it: not run in run 34 (stopped; see above).
- The 7 register groups outside the trim's window are not traced.
