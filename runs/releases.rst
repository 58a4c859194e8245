Releases
========

A release is named by the commit it was built and signed off from.
The repository carries no tags, so this table is the list of releases.
Each release builds from its own commit with ``make``, as its record describes.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Record
     - Verdict under ``--release``
     - Base layers
   * - 1.0
     - ``1b00aa4``
     - ``release_1_0.rst``
     - SIGNOFF PASS at both levels
     - first base, no spare cells
   * - 1.1
     - ``69901fb``
     - ``release_1_1.rst``
     - SIGNOFF PASS at both levels
     - new base: spare cell groups at both levels, balanced scan chains
   * - 1.2
     - ``28ed433``
     - ``release_1_2.rst``
     - SIGNOFF PASS at both levels, ``frozen`` passed at both
     - release 1.1's base layers; the tile's status bit 2 in metal from its spares
   * - 1.3
     - ``b1f7481``
     - ``release_1_3.rst``
     - SIGNOFF PASS at both levels, ``frozen`` passed at both
     - release 1.2's tiles; the top placed and routed anew, with its ports, logic and scan chains kept
   * - 1.4
     - ``505d121``
     - ``release_1_4.rst``
     - SIGNOFF PASS at both levels, ``frozen`` passed at both
     - new base: the tile built anew from its RTL with new clock gates, and the top laid out anew on it, with new scan chains
   * - 1.5
     - ``2b32f3a``
     - ``release_1_5.rst``
     - SIGNOFF PASS at both levels, ``frozen`` passed at both
     - release 1.4's tiles; the top synthesised and laid out anew with the register port and merge repairs, its pins from release 1.3's table
