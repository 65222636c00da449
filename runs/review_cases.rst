Review cases R14 to R19
=======================

The cases R14 to R19 of the design review were each given a directed test, an assertion or a timing check, and
run on the design. Where the design failed, it was fixed at the cause. The bench runs below are from ``signoff run
signoff/bpp.toml --only bench,coverage,mutants`` at ``9989aa4`` with the tile run shortened to 48 tiles, which let
mutant 107 survive; the run was restored to 128 tiles at ``f09b19b``. Bench and coverage are repeated by the
test command on every landing.

Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - case
     - check
     - outcome
   * - R14
     - ``slack`` check of ``signoff`` (recovery and removal)
     - The synchronizer outputs were already timed with recovery and removal. The 8 ns bound now applies only
       from ``rst_n`` to the two flops of its synchronizer, and ``hresetn`` is an input of ``fabric_clk`` with the
       AHB-Lite budget, so its path to the response registers is timed too.
   * - R15
     - bench test ``drain``
     - Passed on the design as it stood: ``bpp_interf`` already kept its clock while its pipeline held pixels.
       A tile's first ping now also waits for that point, because the register set changes when it is taken.
   * - R16
     - bench test ``release``
     - Failed at the third edge: the bridge's view of the core reset was reset by the synchronized fabric reset
       and answered ERROR until the fourth. It now restarts from ``hresetn``, and the test passes.
   * - R17
     - bench test ``halves``
     - Passed on the design as it stood: the half was already freed after the last sample read.
   * - R18
     - bench test ``sets``, model tests
     - The register set with ``COMMIT`` was added to the specification, the model and the RTL.
   * - R19
     - bench tests ``resync`` and ``cut``
     - ``RESYNC`` was added. The ``cut`` test passed on the design as it stood.

Checks seen to fail
-------------------

Each new check was run once on a damaged copy of the RTL in a scratch folder, built with the same bench command.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - damage
     - result
   * - ``halves``
     - half released from pipeline stage 2 instead of the segment read stage
     - ``output beat 992 (tile 0, row 31, col 0): expected 00927fd68, seen 0066ffd58``, two pixels a tile
   * - repeated-beat assertion
     - ``bpp_emit`` read pointer held on a pop while the store is full
     - ``output beat 1012 repeats the beat before it``
   * - ``release``, ERROR side
     - ``~core_ready`` and ``~fabric_rst_n`` dropped from ``rejected``
     - ``write at hclk edge 1 after the fabric reset: answered OKAY, expected ERROR``
   * - ``sets``
     - the design before the register set
     - output of tile A differs from beat 8 on
   * - ``resync``
     - the design before ``RESYNC``
     - the partial tile is sent

Dropping ``~fabric_rst_n`` alone from ``rejected`` did not fail ``release``. The term is implied by
``~core_ready``, whose synchronizer is cleared by ``hresetn`` and samples the core reset, so it cannot be high
before the fabric synchronizer has released. No functional test can see that change.

Mutants
-------

With the tile run shortened to 48 tiles, 29 of 30 mutants were caught overall and 17 of 20 among control mutants.
The whole sign-off run at ``450d95f``, with 128 tiles, caught 29 of 30 and 18 of 20, and mutant 107 was caught
there. Coverage is 99.76% of lines and 99.50% of branches in both. The survivors are listed with the reason each
was not caught.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - why no test sees it
   * - 16
     - the test-mode bypass held off in ``u_fabric_reset``, the ``bpp_reset_sync`` of ``hresetn`` (the check names
       the shared test-mode net after ``u_core_reset``); its reset reaches ``u_acknowledge_sync`` and the
       bridge's ``request`` and ``pending``
     - In test mode the fabric side then leaves reset two ``hclk`` edges after ``hresetn`` instead of at once.
       Over those two edges ``core_ready``, whose synchronizer ``hresetn`` resets directly, is low in both
       designs, so a transfer is rejected alike, nothing is accepted or raised, and ``request`` and ``pending``
       stay 0 in both. The one register that differs is ``u_acknowledge_sync``, which in the design samples the
       core's ``acknowledge`` over those edges. ``request`` falls when ``hresetn`` asserts, and ``acknowledge``
       follows it down within three ``clk`` edges (two synchronizer stages and its own register); the
       specification's shortest ``hresetn`` is 4 ``hclk`` and 4 ``clk`` periods (*Ports and registers*,
       *Resets*), so the synchronizer samples 0 in both designs and no output changes. Only an ``hresetn``
       shorter than that, released while the core still acknowledges the transfer it cut, would show the
       mutant, as one more wait state on the first read; the bench keeps to the specified reset lengths. This
       was read in the RTL, not proved by a tool.
   * - 91
     - ``!set_ready`` held at 1 in the walker's set choice
     - The set is then loaded a second time in the cycle the first entry is taken. Only a ``COMMIT`` performed in
       the cycle of the first load tells the two apart, and the bench cannot place a bridged write in one core
       cycle. This was read in the RTL, not tested.
   * - 107
     - bit 7 of ``TILE_COUNT`` held at 0 after a clear
     - Survived only with the tile run shortened to 48 tiles. The bench was restored to 128 tiles, which reach
       bit 7, and the whole sign-off run caught it.
   * - 110
     - the outside flag ignored in the read enable of ``bpp_interp``
     - The unit then reads the segment for pixels outside it, and discards the data by the same flag, so no
       output changes.
