Salmonberry-RXE
===============

.. toctree::
   :maxdepth: 2

   plan
   interface
   protocol_model
   design_review
