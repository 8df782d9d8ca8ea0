=====================
Dosso-MFM documents
=====================

Dosso-MFM is the map-field materializer of the RPC deserialization chip, in
ASAP7 at 800 MHz.

* `Specification <specification.rst>`_ describes how the block works as built,
  its pipeline, maps, resets, floorplan, clocking, power and scan, derives its
  sizes and budgets, and gives the measured figures beside the estimates.
* `Interface <interface.rst>`_ specifies every port, word format and register,
  the behaviour at reset, and the outcome wherever requests meet.
* `Integration <integration.rst>`_ tells how to instantiate the block, what its
  neighbours must do, its size, budgets and known limits, and which views are
  handed off.
* `Design review <design_review.rst>`_ lists the faults found in the plan and in
  the built design, their fixes and the tests that cover them.
* `Protocol models <protocol_models.rst>`_ describes the two Murphi models of
  the message protocol and the tile pipeline.
