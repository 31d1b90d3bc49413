Lyndon-CSB
==========

Receive-side commit scoreboard of one 400 Gb/s RDMA receive pipeline, in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   models
   testbench
   slice_budgets
   top_latency
   integration
