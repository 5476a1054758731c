Release 1.1 changes
===================

Release 1.0's RTL in ``rtl/`` is frozen, so that ``make`` rebuilds its
signed-off databases. The change of release 1.1 stands here as patches, which
``make`` applies to copies under ``build/eco/src/``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``rtl.patch``
     - The splitter's walker in ``chan_rsp.v`` takes the element that is
       timely for the bank-pair rotation from the following response-buffer
       entry when its own entry has none (*Channel partition*, section
       Response buffer and splitter).
   * - ``tb.patch``
     - The workload runs unit stride at every 8-byte offset within a block,
       stride 16 at 16 and 24 bytes past one and stride 32 at 32 bytes, and
       judges idle cycles only for streams whose longest round trip in the
       specification's table (section Fabric round trip), by stride and
       base offset, is at least the run's. The runs at 38, 39, 41, 43 and 60
       cycles so hold each stream at its own limit, and ``+every_offset``
       adds the merged strides at every 8-byte offset. The return-path
       model of the ``mixed`` run takes the walker's look-ahead, and its
       lane-refusal phase adds a case with two bank pairs in each response,
       in which the look-ahead decides the order (*Verification*, section
       Results).
