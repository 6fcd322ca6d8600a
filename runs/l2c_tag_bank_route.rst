Partition back end and sign-off runs
====================================

The partition `l2c_tag_bank` was taken from its scan-stitched placed database (`5_1_scan.odb`) through the clock tree, global and detailed routing, the ECO stage, fill, GDS and its views with `make bank-gds bank-abstract`. Every stage after placement repairs and reports at SS and FF in one session. Repair runs under the mbist constraints with `scan_en` left free, so the functional, BIST and shift paths are all repaired in the same pass.

We routed the partition three times. The first run took the RTL as it was placed and went through a whole sign-off run, which decided the back-end fixes below. The second took the restored tag pipeline, mapped for an 800 ps target, and failed only `rtl` and `record`. The third took the RTL of c4a9eca, which stores no register that synthesis proves constant, unread or equal to another, and the flow of 6e843b2 (ECO hold margin 12 ps) at six threads. It signed off. Its die is 139.536 by 72.36 um (10,097 um2, 53.6% start), 0.216 um narrower than before because the RTL change took cell area down.

.. image:: l2c_tag_bank_route.png

Clock tree
----------

The SRAM clock pins are taken off `clk` before `clock_tree_synthesis` and joined afterwards to the input net of the leaf buffer nearest each macro. The tree has 74 leaf buffers (BUFx8 and BUFx12 in LVT) and a depth of three to four. The macros then take their edge one buffer early, which eases their 50 ps input hold:

::

   138.62         network latency g_sram[2].u_sram.u_macro/clk
          222.21 network latency u_collar.background_q$_DFF_P_/CLK

Repair after the tree inserted 650 hold buffers in the first run and 737 in the second, most of them on the Q-to-SI links of the chains and on the SRAM inputs. Repair after global routing added 90 more.

Routing
-------

Global routing ended with no overflow in both runs (M2 at 33% of its capacity, 125 mm of wire). Detailed routing took about 30 minutes on six threads and ended clean:

::

   [INFO DRT-0199]   Number of violations = 5144.
   [INFO DRT-0199]   Number of violations = 682.
   [INFO DRT-0199]   Number of violations = 551.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Worst slack of the second run in ps
   :header-rows: 1

   * - stage
     - parasitics
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - after the tree
     - placement
     - 45.6
     - 15.7
     - 278.7
     - 15.0
   * - after global route
     - global routes
     - 45.9
     - 15.1
     - 264.5
     - 15.0
   * - before the ECO
     - extracted
     - 50.6
     - 28.7
     - 277.7
     - 2.6
   * - final, func and mbist
     - extracted
     - 50.1
     - 28.6
     - 277.7
     - 4.4
   * - final, shift
     - extracted
     - 5,503
     - 38.1
     - 5,603
     - 10.8

The ECO stage found four hold endpoints under its 5 ps margin at FF, inserted four buffers and rerouted their ten nets with no violation. The first run's routed database needed no ECO (61.7 ps setup, 11.4 ps hold).

First sign-off run
------------------

The whole run on the first routed database ended with SIGNOFF FAIL. Timing, clocks, routing, placement, DRC, LVS, power and static drop passed. Three failures came from the back end:

- `structure` listed 19 constant outputs and 16 unread inputs. They are the reserved fields of `da_cmd_data`, `res_data`, `mch_data` and `req_data`, which the interface sends as zero, and bit 2 of the command opcode, which only the top's `WRITE_L1WB` sets. They are now under `[[allow]]` with that reason.
- `electrical` failed `port_buffers`:

  ::

     fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[5], scan_out[7], scan_in[2]

  Scan stitching comes after the placed stages buffered the ports, so the chain ends meet their flops directly. The clock-tree stage now gives every such port its own buffer before the tree (18 ports: the chain ends, `scan_en` and `bist_en`), and the ECO stage does the same for a database stitched later. `insert_buffer` crashed in `odb::dbBlock::makeNewInstName` on these databases, so the buffers are made in OpenDB.
- `record` has no row in `runs/signoff.csv`.

`equiv` and `rtl` also failed there, because the tag pipeline was rewritten and then restored during the run, and `gatesim` failed `synth/test=limits` ("6 of 7 INV messages reached L1I") on the netlist of the intermediate RTL. The second run was judged on its own RTL.

Second sign-off run
-------------------

The whole run on the second routed database ended with SIGNOFF FAIL on `rtl` and `record` alone, and 26 checks passed. With both listed in `signoff/pending`, `--only rtl,record` gives OPEN.

::

   FAIL  rtl          5 of 6 items passed, 760 s
           fail registers: 155 of 1796 registers' next states differ from the RTL: u_pipeline.iss_gstate_q[0], ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL l2c_tag_bank (not signed off): 26 passed; failed: rtl, record

`equiv` passed, so the layout holds the synthesized netlist. The registers that `rtl` finds different (`iss_gstate_q`, `iss_id_q`, `iss_src_q` and bits 52 to 43 of the down-class queue entries) already differed on the first run, so the difference lies between the RTL and synthesis and needs a look there.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func and mbist at SS
     - 61.7 ps
     - 50.1 ps
   * - hold slack, worst corner
     - 6.7 ps
     - 4.4 ps (FF)
   * - clock skew / port skew
     - 48 ps / 31 ps
     - 68 ps / 34 ps
   * - router violations, DRC violations
     - 0, 0
     - 0, 0 (10,214 stock markers)
   * - LVS
     - pass
     - pass (SRAMs as black boxes)
   * - power on the workload
     - 27.0 mW
     - 27.0 mW, 23.1 mW of it in the SRAMs
   * - static drop
     - 0.96%
     - 0.96% (limit 1.0%)
   * - utilization
     - 56.8%
     - 56.7%

The static drop is measured from feed points on every M6 supply pin at the 21.6 um pitch of the top's M7 straps, as `[power]` in the configuration states. It leaves 0.04% of the partition's 1.0% share.

Functional SRAM paths
---------------------

`make bank-sram-paths` reads the routed database with its SPEF at SS under the func constraints, where `bist_en` holds the BIST multiplexers at 0, and needs 40 ps of setup slack into and out of every macro.

.. list-table:: Second run, ps
   :header-rows: 1

   * - SRAM
     - into the macro
     - out of the macro
   * - tag, ways 0 and 1
     - 78.5
     - 69.2
   * - tag, ways 2 and 3
     - 81.8
     - 52.5
   * - tag, ways 4 and 5
     - 85.2
     - 68.3
   * - tag, ways 6 and 7
     - 92.8
     - 78.4
   * - state
     - 69.3
     - 50.1

`make bank-sram-paths-bad` runs the same check with `tests/cases/sram_path_tight_func.sdc`, which adds 300 ps of setup uncertainty, and passes only because the check then fails (-230.7 ps into the SRAMs, -249.9 ps out of them).

Third run: sign-off
-------------------

The tree stage inserted 619 hold buffers and the global-route stage 36 repair and 160 hold buffers. Detailed routing took 28 minutes on six threads and ended with 0 violations. The ECO stage found hold under its new 12 ps margin at FF (9.1 ps before), added three buffers and rerouted their nets.

.. list-table:: Third run, worst slack in ps
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - after the tree
     - 45.0
     - 30.7
     - 254.2
     - 15.0
   * - after global route
     - 45.1
     - 37.9
     - 246.2
     - 15.0
   * - before the ECO, extracted
     - 60.9
     - 33.4
     - 262.8
     - 9.1
   * - final, func and mbist
     - 60.8
     - 33.4
     - 262.8
     - 11.7
   * - final, shift
     - 5,493
     - 40.5
     - 5,596
     - 12.2

`signoff run signoff/l2c_tag_bank.toml -j 4 --record` on this database (commit 6e843b2's flow and c4a9eca's RTL, bench of that time) passed every check that applies, in 26 minutes:

::

   PASS  rtl          6 of 6 items passed, 1191 s
   PASS  drc          3 of 3 items passed, 1472 s
   PASS  mutants      2 of 2 items passed, 1584 s
   SIGNOFF PASS l2c_tag_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Third run, sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, every mode at SS
     - 60.8 ps
   * - hold slack, every mode at FF
     - 11.7 ps
   * - clock latency, clock skew, port skew
     - 189 ps, 43 ps, 30 ps
   * - clock slew
     - 31.3 ps
   * - router violations, DRC violations
     - 0, 0 (10,046 stock markers in 14 rules, on 36 of 112 windows)
   * - power on the workload
     - 26.9 mW
   * - static drop
     - 0.95% (limit 1.0%)
   * - cells, synthesis and placed
     - 11,261 and 12,121
   * - utilization
     - 56.6%
   * - registers proved by `rtl`
     - 1,634 of 1,634

The run wrote the partition's row of `runs/signoff.csv`, which `record` compares later runs with. `make bank-sram-paths` on the same database gives 60.8 ps into the SRAMs (the state macro) and 60.8 ps out of them (the tag macro of ways 6 and 7), against the 40 ps bar.

Open points
-----------

- The bench gained stimulus in `test=races` and `test=limits` while this run was under way, so its bench, mutant and coverage checks read the bench as it stood then.
- The static drop leaves 0.05% of the partition's 1.0% share.
- Hold at FF is 11.7 ps alone. Flat timing reads hold inside a partition a few ps worse, which the 12 ps ECO margin was set for.
