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
