Runs
====

Every run of the quadrant flow that decided something. All are at 7.5 ns,
slow corner (1.08 V, 125 C), with scan flops, the RTL's clock gates, 5%
derates and the setup uncertainty of 0.225 ns, on 6 pinned threads. Timing is
after placement repair with ideal clocks. No run has reached the clock tree,
so hold, overflow and DRC are not measured yet (one global-route probe on
q-place-1 showed no overflow).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Logic cells
     - Logic area (um2)
   * - q-synth
     - ``ccacc3a``
     - synthesis at depths 8, 16, 24
     - 
     - 
     - 
     - 
     - 
     - 43,777 / 45,351 / 47,256
     - 620,654 / 662,762 / 705,630
   * - q-place-1
     - ``ccacc3a``
     - global placement, depth 16
     - -0.067
     - -0.067
     - -0.013
     - 0 (probe)
     - not run
     - 45,349
     - 758,225
   * - q-place-2
     - ``c4f77f7``
     - global placement, depth 8, old outline
     - -0.008
     - -0.014
     - 0.001
     - not run
     - not run
     - 43,775
     - 706,587
   * - q-place-3
     - ``c4f77f7`` with the outline of ``7f026c9``
     - global placement, depth 8, new outline
     - -0.366
     - -0.376
     - 0.010
     - not run
     - not run
     - 43,775
     - 706,622
   * - q-place-4
     - ``7f026c9``
     - global placement, depth 8
     - -0.123
     - -0.529
     - 0.023
     - not run
     - not run
     - 43,750
     - 707,836
   * - q-place-5
     - ``df43f22``
     - global placement, depth 8
     - +0.132
     - 0
     - 0.002
     - not run
     - not run
     - 43,753
     - 707,877

Logic area is after scan replacement and placement. Synthesis areas in
q-synth are before scan replacement.

Records
-------

.. toctree::

   q-synth
   q-place-3
   q-place-4
   q-place-5
   bench-mutants
