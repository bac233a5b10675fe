Bislig-DTL
==========

Bislig-DTL is the sign-correlation delay and gain tracker of a microwave
backhaul transmitter's linearization loop, in IHP SG13G2 at 133 MHz. It aligns
the feedback receiver stream to the transmit reference with a delay memory, a
polyphase interpolator and a complex gain, steered by a sign correlator built
from four hardened partitions: 480 lags in the released build and 512 in the
derivative at 128 lags per partition.

.. toctree::
   :maxdepth: 2

   specification
   interface
   plan
   integration
   design_review
