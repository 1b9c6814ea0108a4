Barnstaple-DFE
==============

Barnstaple-DFE is the adaptive DFE and CTLE tracker of an eight-lane
bit-error-rate tester's detector, built in the ASAP7 PDK at 1.0625 GHz. It
consists of one hardened lane tile, placed eight times, under a top with four
SRAMs. The manual has these parts:

* Specification: the design, its clocks, resets and modes, the lane pipeline,
  the top units, floorplan, power grid and scan, with their sizes and margins.
* Interface: what is seen at the ports and registers of both levels.
* Integration notes: how the top is instanced, its pins, clocks, power and
  hand-off views.
* Design review: the cases that were worked through the design before
  implementation, with their fixes and the runs that cover them.
* Project checks: the checks that the project runs beside sign-off.
* Verification of release 1.1: the model, cases and tests of the
  ``CTLE_LIMIT`` change, and its coverage and mutants.
