East column and ECO margin
==========================

The placed picture of commit 2430c07 showed the east column dark, with the packer's cells only
along its west edge. The packer is 926 cells of 338 um2 (placed DEF of commit fc8c8e5), so the
25 um column held it at 6% density, packed against the edge where its beat inputs arrive from
the bank row, and about 5,000 um2 of the core stood empty. Every packer cell sat inside the
region (x from 256.9 to 261.5 um, region from 256.9 um to the core edge).

The column now takes a share of 8 um of the spare width, which makes it 9.5 um wide, and the
west column gains 15 um. The chain was run to GDS on the frozen netlist in a scratch worktree,
followed by the sign-off's slack and electrical checks.

Sign-off had read setup at SS 7.6 ps worse than the flow after the ECO stage at commit 2430c07,
and did so again on the new floorplan (2.1 ps). The ECO stage's setup margin was raised from 5
to 12 ps on that measurement.

.. list-table::
   :header-rows: 1

   * - run
     - placed clk_eng slack (ps)
     - flow setup / hold after ECO (ps)
     - sign-off setup SS / hold FF (ps)
     - router markers
   * - make signoff at 2430c07, 25 um column, ECO margin 5 ps
     - +47.8
     - +13.2 / +12.3
     - +5.6 / +13.1
     - 0
   * - 9.5 um column, ECO margin 5 ps
     - +57.0
     - +5.5 / +14.2
     - +3.4 / +13.6
     - 0
   * - 9.5 um column, ECO margin 12 ps
     - +57.0
     - +13.3 / +14.2
     - +12.6 / +13.6
     - 0

In all three runs the worst setup path at SS in mode func is a scan input to the SI pin of a
flop (scan_in[11] or scan_in[12], with 660 ps of input delay on clk_eng), and the worst hold
path in both modes is the same chain segment between two neighbouring scan flops, under the
same branch of the tree behind the root mux; that is why modes func and shift read the same
hold slack. The IR drop of these layouts was not analysed.
