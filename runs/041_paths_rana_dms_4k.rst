##################################################################
Run 041: worst paths of release 1.9, ``rana_dms_4k``
##################################################################

The worst setup and hold paths of each mode on the final layout of
``rana_dms_4k`` in release 1.9 (run 041), timed by ``make paths`` with the
release run's parasitics, one corner in each session, and written here by
``make paths-record PATHS_RECORD=runs/041_paths_rana_dms_4k.rst``.

.. generated path tables begin

.. generated path tables end
