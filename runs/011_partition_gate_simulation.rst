011 Partition gate simulation after the assertion fix
=====================================================

Gate simulation of the partition ran again at commit 97a0d2b on the
netlists of run 008, whose partition RTL is unchanged: ten bench runs on
the synthesized and on the final netlist, from three random starts and from
all ones, in 14 minutes on 12 cores. All 80 runs passed, including the 20
from random start 1 that failed in run 010. The only failing item was the
pending row that no longer covered anything, which is removed.

.. code-block:: text

   FAIL  gatesim      20 of 21 items passed, 843 s
           fail pending/*: nothing fails under the pending row
           ulc_port:gatesim: remove the row
