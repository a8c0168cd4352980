##################################################################
Run 040: worst paths of release 1.8, ``rana_dms``
##################################################################

The worst setup and hold paths of each mode on the final layout of
``rana_dms`` in release 1.8 (run 040), timed by ``make paths`` with the
release run's parasitics, one corner in each session, and written here by
``make paths-record PATHS_RECORD=runs/040_paths_rana_dms.rst``.

.. generated path tables begin

.. generated path tables end
