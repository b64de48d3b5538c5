Runs
====

Every run that decided something, at full size (four lanes, twelve macros). Slack is
at the slow corner (ss, 1.60 V, 100 C) with the functional constraints, 5% OCV and the
specification's uncertainties; before the clock tree it uses ideal clocks and
placement parasitics. Overflow is the global router's count of tracks over capacity.
Area is the logic cell area (the macros add 3.41 mm2).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - synth-1
     - 97c1c4c
     - synthesis
     - -1.38 (estimate)
     - -387
     - not run
     - not run
     - not run
     - 0.68
     - `first_synthesis.rst`
   * - place-1
     - 97c1c4c
     - placement
     - -6.51
     - -1408
     - not run
     - not run
     - not run
     - 0.68
     - `placement.rst`
   * - place-2
     - 7c44860
     - placement
     - -1.27
     - -44.3
     - not run
     - not run
     - not run
     - 0.69
     - `placement.rst`
   * - place-3
     - d027ac3
     - placement
     - 0.00
     - 0.0
     - not run
     - not run
     - not run
     - 0.69
     - `placement.rst`
   * - place-4
     - 9796f37
     - placement
     - -1.105
     - -72.7
     - not run
     - 99,193 (13% of the die)
     - not run
     - 0.69
     - `placement.rst`
