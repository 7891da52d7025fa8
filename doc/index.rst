Camas-EVS
=========

Camas-EVS is a hardware event scheduler built in ASAP7 at 900 MHz. Start with
the specification, and use the interface description when you verify the
block.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   constraints
   model_check
