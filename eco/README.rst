ECO patches
===========

An ECO leaves the frozen RTL, testbench and flow scripts as they are, so that make still
rebuilds the frozen design. A change to the RTL or to a test that an ECO needs is kept here
as a patch, which make applies to a copy of the sources in the ECO's build folder.

The kit update needs no such patch. Its ECO changes cells and wires only, by the scripted
stage in ``flow/eco/`` on each level's frozen routed database, and the RTL and testbench are
those of the frozen design.
