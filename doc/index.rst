Sector processor
================

The sector processor image of the forward-muon track finder finds up to three tracks per crossing in one 60 degree sector, on an LFE5U-85F-8BG381 with the core at 120 MHz. The documents below are its reference manual. The design chapters come first, then the model, the verification chapters and the review. Any chapter not named is listed after them in alphabetical order, followed by the unit documents.

.. toctree::
   :maxdepth: 1
   :glob:

   specification
   interface
   budgets
   link_format
   algorithm
   core_schedule
   clock_reset_plan
   pin_plan
   floorplan
   register_protocol
   model
   model_files
   sim_models
   test_plan
   unit_benches
   design_review
   *

.. toctree::
   :maxdepth: 1
   :glob:
   :caption: Units

   units/*
