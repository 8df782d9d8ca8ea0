=====================
Dosso-MFM documents
=====================

Dosso-MFM is the map-field materializer of the RPC deserialization chip, in
ASAP7 at 800 MHz.

* `Specification <specification.rst>`_ describes how the block works, its
  pipeline, maps, resets, floorplan, clocking, power and scan, and derives its
  sizes and budgets.
* `Interface <interface.rst>`_ specifies every port, word format and register,
  the behaviour at reset, and the outcome wherever requests meet.
* `Integration <integration.rst>`_ tells how to instantiate the block, what its
  neighbours must do, and which views are handed off.
* `Design review <design_review.rst>`_ lists the faults found in the plan, their
  fixes and the tests that cover them.
