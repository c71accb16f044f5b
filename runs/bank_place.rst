.. ============================================================================
.. bank_place.rst: first placements of the bank partition
.. ============================================================================

=========================
Bank placement, runs 1-2
=========================

1. Set-up
=========

The bank was synthesized in OpenROAD-flow-scripts (``make synth-bank``) with
LVT and RVT cells and then taken through the project's own stages to detailed
placement (``make place-bank``). The floorplan comes from the measured cell
area at 54% utilization with the two SRAMs counted, at 1:1.3. The outline
was 73.0 um by 95.0 um of core inside a die of 75.2 um by 97.2 um.

2. Results
==========

Both runs met setup after placement. The second run added the scan flops of
the bank and the resizer's repair buffers, and it is the one that CI repeats.
The figures of the two runs are given below.

==========================  ===============  ===============
Figure                      bank-place-1     bank-place-2
==========================  ===============  ===============
Synthesized cells           n/r              10,082
Placed cells                10,402           11,189
Cell area (um2)             3,742            3,869
Utilization                 54%              56%
WNS, func, SS (ps)          +4               +0.01
==========================  ===============  ===============

The worst path of the first run ran from the ``mbist_active`` port through
eight repair buffers into the data SRAM's write-data pins::

    450.0  450.0 v input external delay
     41.8  491.8 v mbist_active (in)
     ...
     70.3 1018.9 ^ _15849_/Y (OA21x2_ASAP7_75t_R)
      5.1 1024.0 ^ u_data.u_sram/wd_in[82] (fakeram7_64x256)
                4.0   slack (MET)

The BIST select drives about 300 SRAM input muxes, so it arrives late at
the SRAM pins. It is held constant within every mode, but the functional mode
still times it from its port budget, and the path leaves no margin for the
clock tree or for the hold buffers that every SRAM input will need.

3. Notes
========

The synthesized bank holds about half of the planned 21,000 cells, because
``BANK_ROWS`` is already at its largest accepted value (64). The floorplan is
therefore sized from the measured area rather than from the plan's estimate,
and the bank outline is smaller than the plan's 80 um by 104 um. Hold, clock
skew and routing were not run.
