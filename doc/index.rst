Cabourg-CRF
===========

Cabourg-CRF is the request-ordering fabric between the engine clusters and the
lookup coprocessors of one processing complex, built in ASAP7 for 900 MHz as a
slice partition placed four times and a top level.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   model
   flow
   checks
