unit-tile-1: the tile's unit test at both MAC unit counts
=========================================================

The tile supports ``MAC_UNITS`` = 2, the plan, and ``MAC_UNITS`` = 1
(``doc/tile.rst``). Only a build with one MAC unit elaborates the single
unit's APPLY schedule (the generate branch ``one_unit`` of
``epc_tile_schedule``) and the single unit's column ports. The default
target of ``tests/unit/tile``, which CI runs as the step ``unit-tile``,
builds and runs the unit test for both counts.

Runs, each with ``make -f tests/unit/tile/Makefile`` (``SEED`` = 1, the
default):

===========================================  ==============  ==========================
Design                                       MAC_UNITS = 2   MAC_UNITS = 1
===========================================  ==============  ==========================
commit 55f6e20                               PASS, 5,749     PASS, 5,749 checks
                                             checks
a copy of 55f6e20 with line 159 of           PASS, 5,749     FAIL, 550 errors in
``rtl/tile/epc_tile_schedule.v`` changed     checks          5,749 checks
from ``MAC_UNITS == 1`` to
``!(MAC_UNITS == 1)``
===========================================  ==============  ==========================

Both builds and runs took about 18 s of wall time on 4 threads. With the
changed line no branch of the schedule is built at one MAC unit, its
outputs are never assigned, and the first wrong result comes out of the
gather port in the first APPLY of the run; every APPLY test of the run
fails, and the reset in mid-step with it::

    FAIL cycle 1439 tile 0: gather 00575cbcffc6660300579aeb005a756e, expected 0031dc8bffc5c9b9ffc2e6a8fffc67b1
