Specification
=============

.. include:: spec/overview.rst
.. include:: spec/arithmetic.rst
.. include:: spec/scaler_strips.rst
.. include:: spec/scanner.rst
.. include:: spec/late.rst
.. include:: spec/rates.rst
.. include:: spec/metadata.rst
.. include:: spec/video_io.rst
.. include:: spec/control.rst
.. include:: spec/pins.rst
.. include:: spec/protocols.rst
.. include:: spec/model.rst
.. include:: spec/verification.rst
.. include:: spec/planted_faults.rst
.. include:: spec/engine_connections.rst
