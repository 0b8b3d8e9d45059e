paths-1: worst setup and hold paths of the base and of the raise
================================================================

This record reads the timing reports that run signoff-7 (``make signoff`` from a clean checkout of 26c181f) wrote for
the base at 1.30 ns and for the raise at 1.25 ns, to show what limits each database and where a faster grade would
start. No timing tool was run for it. These files were read, in the sign-off folders ``build/signoff/tme`` and
``build/signoff/tme_raise`` of that run:

* ``timing/func/{SS,TT,FF}/setup.rpt`` and ``hold.rpt``, and the same for ``shift``, which give the five worst paths of
  each path group in full
* the slack lines of ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``, one for each endpoint with the start
  of its worst path, from which the endpoint counts and groups below are taken
* the slack figures of ``report.json``

The chain order of the base build (``build/tme/scan_chains.txt``) was read for the hold path. Register names below
leave out the cell-type suffix that synthesis appends (such as ``$_SDFFCE_PP0P_``).

.. list-table::
   :header-rows: 1

   * - database
     - check
     - startpoint
     - endpoint
     - slack
     - corner, mode
     - limited by
   * - base, 1.30 ns
     - setup
     - port hdr_data[107]
     - issue_op[86]/D
     - +30.5 ps
     - SS, func
     - header opcode into the issue choice of tme_issue
   * - base, 1.30 ns
     - hold
     - read_bin[6]
     - issue_op[196]/SI
     - +6.9 ps
     - FF, func and shift
     - scan chain hop from the context gate's clock to the ungated clock
   * - raise, 1.25 ns
     - setup
     - u_relaxed.op3[196]
     - pipe_exc_data[60]/D
     - +29.4 ps
     - SS, func
     - decide stage of tme_relaxed into its exception push register
   * - raise, 1.25 ns
     - hold
     - read_bin[6]
     - issue_op[196]/SI
     - +6.9 ps
     - FF, func and shift
     - the same hop as in the base

Worst setup path of the base
----------------------------

The base's worst path starts at the header port. Bits 107:104 of a header are its opcode, and tme_issue decides from
them whether the header is refused, whether the places it needs are free and so whether it wins the issue choice.
tme_hdr_in passes the port straight through while its buffer is empty, so the choice depends on the port directly. It
then fans out through a buffer with 74 loads to the issue register, which is on the ungated clock. The launch is the
input delay of 40% of the period, counted from the clock at a reference register near the mean arrival
(u_context.salts[234][2], 361.0 ps), and the issue register captures at 294.8 ps, 66.2 ps earlier. Two hold buffers at
the port add 58.0 ps, and the opcode decode follows (``timing/func/SS/setup.rpt`` of the base)::

                       0.0204    0.0007    0.3610 ^ u_context.salts[234][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.5200    0.8810 v input external delay
        1    0.7268    0.0152    0.0015    0.8825 v hdr_data[107] (in)
        1    0.5491    0.0105    0.0298    0.9123 v hold24534/Y (BUFx2_ASAP7_75t_R)
        1    0.5794    0.0106    0.0281    0.9405 v hold22298/Y (BUFx2_ASAP7_75t_R)
        3    2.6020    0.0163    0.0328    0.9733 v input11/Y (BUFx4_ASAP7_75t_L)
        1    2.3960    0.0292    0.0406    1.0139 v _098938_/Y (OR4x1_ASAP7_75t_SL)

Further on, the buffer with 74 loads and the buffer after it take 161.4 ps between them, most of it in the wire of the
74-load net::

       74   58.4736    0.0748    0.0312    1.2085 v place15521/Y (BUFx6f_ASAP7_75t_SL)
        6    6.2421    0.0251    0.1302    1.3387 v place15520/Y (BUFx12f_ASAP7_75t_SL)

and the path ends::

                       0.0357    0.0000    1.4958 ^ issue_op[86]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                       0.0178    0.0004    1.5948 ^ issue_op[86]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0390    1.5558   clock uncertainty
                                 0.0000    1.5558   clock reconvergence pessimism
                                -0.0295    1.5263   library setup time
                                           0.0305   slack (MET)

The hold buffers come from hold repair, and the opcode bits are still close to their hold limit at the fast corner:
hdr_data[107] into u_hdr_in.tail_data[107] has +14.8 ps and hdr_data[105] into u_hdr_in.tail_data[105] +7.7 ps. The
path is therefore bounded on both sides, by the specification's 40% input budget at the slow corner and by hold at the
fast corner. In the raise, at 1.25 ns, the same endpoint has +55.6 ps from hdr_data[106], so cells on this path changed
in the raise's rounds (not traced to the instances).

Worst setup path of the raise
-----------------------------

The raise's worst path is the decide stage of tme_relaxed. It starts at bit 196 of op3, one of the four operation kind
bits of the decide register. The kind chooses the search and insert tables for every way (is_header in the RTL), and it
fans out through a buffer with 68 loads. The cells that follow match the table select (AO21), a bit compare of the
72-bit key (XNOR2) and its AND tree, and then the hit and free way priority and the record select into exc_push_data,
the exception push register (pipe_exc_data at the top level). Launch and capture are both clocked through
u_icg_relaxed, so 30.0 ps of clock reconvergence pessimism comes back (``timing/func/SS/setup.rpt`` of the raise)::

                       0.0248    0.0013    0.3740 ^ u_relaxed.op3[196]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        6    4.9152    0.0629    0.0880    0.4621 v u_relaxed.op3[196]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        5    4.0506    0.0641    0.0472    0.5092 ^ _110809_/Y (NAND2x1_ASAP7_75t_L)
        5   16.1621    0.0445    0.0482    0.5574 ^ _110810_/Y (OR2x6_ASAP7_75t_L)
       15   12.9302    0.0264    0.0514    0.6089 ^ place16538/Y (BUFx10_ASAP7_75t_L)
       68   59.3568    0.0632    0.0418    0.6507 ^ load_slew24489/Y (BUFx16f_ASAP7_75t_R)
        1    1.6977    0.0350    0.1364    0.7871 ^ _112063_/Y (AO21x1_ASAP7_75t_R)
        1    0.4448    0.0165    0.0594    0.8465 v _112064_/Y (XNOR2x2_ASAP7_75t_R)
        1    0.7418    0.0142    0.0389    0.8854 v _112068_/Y (AND5x1_ASAP7_75t_R)
        2    3.7390    0.0367    0.0347    0.9202 v _112069_/Y (AND4x1_ASAP7_75t_L)

and it ends::

       29   42.4004    0.0956    0.0477    1.2834 ^ place14461/Y (BUFx6f_ASAP7_75t_L)
       21   25.1324    0.1653    0.1564    1.4398 ^ place14458/Y (BUFx2_ASAP7_75t_L)
        1    0.5691    0.0175    0.0625    1.5022 ^ _115754_/Y (AO21x1_ASAP7_75t_L)
                       0.0175    0.0000    1.5023 ^ pipe_exc_data[60]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)

The path has 16 cells, of which 4 are buffers, and 1,040.2 ps of wire and logic. The two largest steps are the AO21
after the 68-load net (136.4 ps) and a BUFx2 that drives 21 loads (156.4 ps), and both figures include the wire that
leads to the cell. In the base the same group comes second at +35.7 ps (op3[196] into pipe_exc_data[97]), and
pipe_exc_data[60] itself has +62.3 ps there.

Worst hold paths
----------------

The worst hold path is the same in both databases and in both modes. It is a scan chain hop: read_bin[6], the bin
register of tme_context, is flop 260 of chain 4, and issue_op[196], a kind bit of the issue register of tme_issue, is
flop 261. The launch register is clocked through u_icg_context and arrives at 182.5 ps. The capture register sits on
the ungated clock behind its delay buffers and arrives at 226.0 ps, 43.5 ps later, which hold repair covered with one
buffer. The launch and capture ends (``timing/func/FF/hold.rpt`` of the base)::

                       0.0127    0.0014    0.1825 ^ read_bin[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3    4.8671    0.0324    0.0389    0.2214 v read_bin[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1    0.9144    0.0066    0.0195    0.2408 v hold24021/Y (BUFx2_ASAP7_75t_R)
                       0.0066    0.0001    0.2409 v issue_op[196]$_SDFFCE_PP1P_/SI (SDFHx1_ASAP7_75t_L)

                       0.0110    0.0007    0.2260 ^ issue_op[196]$_SDFFCE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2340   clock uncertainty
                                -0.0050    0.2290   clock reconvergence pessimism
                                 0.0051    0.2341   library hold time
                                           0.0069   slack (MET)

At the slow corner the worst hold path, +7.3 ps in both databases, runs from the scan input port scan_in[13] to the
first flop of chain 13 (u_match_out.entries[0][9]). Hold at the fast corner is flat. In the base, 159 of the 30,649
hold endpoints have less than 10 ps and 10,778 less than 20 ps, and in the raise 156 and 10,779.

Slack by corner
---------------

The figures of the two reports, in the functional mode:

.. list-table::
   :header-rows: 1

   * - check and corner
     - base at 1.30 ns
     - raise at 1.25 ns
   * - setup, SS
     - +30.5 ps
     - +29.4 ps
   * - setup, TT
     - +198.2 ps
     - +175.0 ps
   * - setup, FF
     - +256.2 ps
     - +234.0 ps
   * - hold, SS
     - +7.3 ps
     - +7.3 ps
   * - hold, TT
     - +11.4 ps
     - +11.4 ps
   * - hold, FF
     - +6.9 ps
     - +6.9 ps

At the typical and fast corners the worst setup path of both databases runs from the exc_ready port into the exception
output register (exc_data[96]). The shift mode gives the same hold slack at each corner and at least +3,989.5 ps of
setup.

Setup endpoint groups
---------------------

The setup endpoints at the slow corner are grouped below by the structure that their worst path crosses. A path that
starts at the header port (hdr_data or hdr_valid), at exc_ready or at match_ready counts with that port, and the others
are grouped by their endpoint register. The raise is the starting point for a faster grade, so the groups are in its
order, and the last column counts the raise's endpoints with less than 100 ps.

.. list-table::
   :header-rows: 1

   * - endpoints
     - unit and stage
     - start of the worst path
     - raise, 1.25 ns
     - base, 1.30 ns
     - raise endpoints under 100 ps
   * - exception push register (pipe_exc_data)
     - tme_relaxed, decide
     - u_relaxed.op3
     - +29.4 ps
     - +35.7 ps
     - 89
   * - registers loaded by the issue choice: issue register and place counters, header skid buffer, FIFO read skid
       and output register, and others
     - tme_issue, tme_hdr_in, tme_post_fifo
     - header port (hdr_data, hdr_valid)
     - +42.7 ps
     - +30.5 ps
     - 612
   * - exception output register, head and count
     - tme_exc_out, reload on ready
     - exc_ready
     - +48.9 ps
     - +71.5 ps
     - 116
   * - list pointer copies of the strict queue
     - tme_strict_queue
     - u_strict.op_is_header
     - +68.8 ps
     - +118.8 ps
     - 24
   * - match push register (pipe_match_data)
     - tme_relaxed, decide
     - u_relaxed.op3
     - +73.4 ps
     - +93.4 ps
     - 52
   * - match output register and count
     - tme_match_out, reload on ready
     - match_ready
     - +87.5 ps
     - +112.5 ps
     - 16

Every other endpoint of the raise has at least +130.2 ps (u_exc_out.entries, from pipe_exc_push). Register paths lose
the whole 50 ps of the cut, as the strict queue group did. Port paths lose only the share of the cut that their input
delay leaves: exc_ready (55% of the period) lost 22.6 ps and match_ready (50%) lost 25.0 ps. The header group (40%)
would have lost 30 ps and gained 12.2 ps instead, and both decide groups lost less than 50 ps, so the raise's rounds
reached those paths.

Not checked
-----------

The report files give only five paths for each path group, and the slack lines give only the worst path of each
endpoint, so a second structure that reaches the same endpoint a little later does not show in the groups. The groups
were made at the slow corner in the functional mode only. Paths that start or end at a RAM rest on typical-only SRAM
views, and their slack is an estimate.
