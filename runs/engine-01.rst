==============================================
engine-01: engine synthesis with the tile view
==============================================

The first syntheses of sge_engine, with the tile read as its abstract, failed
twice in the SystemVerilog front end before any mapping.

First attempt
-------------

::

  rtl/sge_sram_256x32.sv:47:3: error: unknown module 'fakeram7_256x32'
  rtl/sge_regfile_128x64.sv:58:3: error: unknown module 'fakeregfile_128x64'
  rtl/sge_sram_256x128.sv:47:3: error: unknown module 'fakeram_256x128'

The file list holds every RTL file, so the tile's SRAM wrappers are parsed
even though nothing in the top instantiates them, and the front end rejects
their macros. The engine configuration now gives synthesis the Liberty files
of the tile's three macro types as well as the top's own.

Second attempt
--------------

::

  ERROR: Module `sge_tile' referenced in module `sge_engine' in cell `u_tile3'
  does not have a parameter named 'l'.

With sge_tile.sv in the list, the tile was elaborated as a black box that
carries the name of its generate loop variable as a parameter, which the
tile's Liberty cell does not have. The Makefile now leaves rtl/sge_tile.sv out
of the engine's file list, so the top sees sge_tile only as the cell of its
abstract.

Result
------

The third attempt synthesized. The top holds 27,943 cells of its own besides
the four tiles and three SRAM macros, against a planned 16,000. Of its standard cells 89% are LVT and 11%
SLVT.
