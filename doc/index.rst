.. ----------------------------------------------------------------------------
.. index.rst    Contents of the EMMETT-DIR documents
.. ----------------------------------------------------------------------------

====================
EMMETT-DIR documents
====================

EMMETT-DIR is the ordered directory coherence hub of an eight-socket node
controller. Its documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   protocol_models
