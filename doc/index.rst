Vector bypass engine
====================

The vector bypass engine (``vbe``) sits between a vector core's load/store unit and its memory port, and executes
large-stride and non-allocating vector memory instructions on four memory channels.

* `Specification <spec.rst>`__ describes the design, its pipelines, clocking, floorplan and power, and derives its
  sizes.
* `Interface <interface.rst>`__ gives the ports, the registers and the outcome of requests that meet.
* `Protocol <protocol.rst>`__ covers the models of the message protocol and of the merge and tag-bank pipeline.
* `Design review <design_review.rst>`__ lists the findings of the review and the tests that cover them.
* `Flow <flow.rst>`__ describes the implementation flow from RTL to the hand-off views.
* `Scan <scan.rst>`__ describes the scan chains, their order and their checks.
* `Own checks <checks.rst>`__ describes the project's sign-off scripts for the targets that the sign-off command does
  not measure.
* `Integration notes <integration.rst>`__ state what the chip needs around the block.
