Camas-EVS
=========

Camas-EVS is a hardware event scheduler built in ASAP7 at 900 MHz. Start with
the specification, use the interface description when you verify the block,
and the integration guide when you build it into the chip.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   constraints
   integration
   model_check
