Specification
=============

.. include:: spec/overview.rst
.. include:: spec/arithmetic.rst
.. include:: spec/engine_connections.rst
