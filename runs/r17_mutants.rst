.. ----------------------------------------------------------------------------
.. r17_mutants.rst : review draws of the mutants and the bench's answers
.. ----------------------------------------------------------------------------

====================================================
r17: review draws of the mutants, before and after
====================================================

The sign-off draws 30 mutants over all modules and 20 more in control logic
and requires 85% and 70% of them caught. A second draw (seed 2) caught 24
of 30 in run r13, so the bench's figure depended on the draw. Five draws of
the release 1.1 configuration beside the default (seeds 2 to 6) were run
with ``signoff run --only bench,coverage,mutants``, each in its own out
folder, and every survivor was given a directed test or listed. The bar
used here is 85% on both sets, at most four survivors of 30 and three of
20. The bench changes of commit ``b72efbf`` were written from the
specifications apart from the RTL, and the RTL, the draw and the layout
did not change.

1. Draws
========

.. table:: Mutants caught by draw, release 1.1 configuration

   ===========  ==================  ==================  ==================  ==================
   Draw         All, before         All, after          Control, before     Control, after
   ===========  ==================  ==================  ==================  ==================
   default      26 of 30            26 of 30            19 of 20            19 of 20
   seed 2       24 of 30 (miss)     28 of 30            17 of 20            17 of 20
   seed 3       28 of 30            29 of 30            16 of 20 (miss)     19 of 20
   seed 4       28 of 30            30 of 30            17 of 20            17 of 20
   seed 5       28 of 30            30 of 30            14 of 20 (miss)     19 of 20
   seed 6       28 of 30            29 of 30            16 of 20 (miss)     17 of 20
   ===========  ==================  ==================  ==================  ==================

The release 1.0 configuration's default draw gives 26 of 30 and 19 of 20
before and after. Coverage stayed at 99.78% of lines and 99.74% of
branches. The "before" draws are those of this session on commit
``1099490`` (out folders ``mut11_sN``), the "after" ones on the bench of
``b72efbf`` (out folders ``h15_r11_sN`` and ``h15_r10_s0``). A mutant that
hangs a run counts as caught, and one that the sign-off proves equivalent
is replaced by another, so a draw's members move a little between the two
columns.

2. Survivors answered by a test
===============================

Each new phase rides on an existing run under a plusarg, since all twelve
runs are in use, and each was first seen to fail on the sign-off's mutated
netlist of its draw (``+signoff_mutant=N``) and to pass without a mutant.

.. table:: Survivors and the phase that catches them

   =============================  ============================================  =====================================
   Draw and mutant                Change                                        Run and phase
   =============================  ============================================  =====================================
   s2 16, s4 17                   pclk test mux, scan_clk leg inverted, or      gearswitch +testmode: APB and both
                                  stuck at 1                                    bridges on scan_clk
   s6 94                          dfe bridge held_write not loaded at start     gearswitch +testmode
   s5 111                         STEP written while pclk is in reset           resets +corners: writes withdrawn in
                                                                                the last cycle of presetn
   s3 91, s5 114, s6 29           bridge command_error after a resend           resets +corners: reads cut by their
                                  inverted (dfe, link, link)                    domain's reset
   s5 96                          dfe bridge deferred set at every start        resets +corners: dfe reset released
                                                                                in 2.5 ns steps around a DROP read
   s3 93                          link bridge resending never set               resets +corners: CTRL write stepped
                                                                                across a link reset release
   s5 13                          dfe_running stuck at 1 for carrier 2          resets +corners: B kept through a
                                                                                dfe reset
   s2 2, s2 28                    framer ignores a flush of carrier 3; ring     resets +corners: dfe reset stepped
                                  write pointer rolls back to a wrong base      across a carrier 3 frame
   s2 29, s3 90                   ring front_moved held low; ACK bypass range   protocol +symbols: symbol pairs on
                                  check always true                             consecutive cycles
   s4 1                           ring ack_hit stuck at 0                       protocol +symbols: ACK of frames
                                                                                unsent by a rewind
   s5 100                         timeout reload bit 6 stuck at 0               protocol +symbols: replay period at
                                                                                TIMEOUT 0x5555 and 0x2AAA
   s5 101                         framer last carrier updated without a frame   blocks: round-robin order under
                                                                                overflow
   s3 13, s5 2                    link enable of carrier 0 stuck low; framer    bchange +busy: BLOCKS written while
                                  enables_previous[2] inverted                  carriers 0 and 2 send
   =============================  ============================================  =====================================

3. Tried and did not catch at first
===================================

* The carrier 3 abort sweep first used a stream whose first packet is all
  zero, so a frame completed from the flushed FIFO, which repeats its last
  word, still matched and s2 2 survived. A stream with no zero packet
  catches it.
* The cut read first used reset delays of 3 and 12 ns straight after the
  previous transfer. At 3 ns the bridge sees the domain in reset before it
  raises the request, and at 12 ns the acknowledge of the previous resend
  was still seen. Twenty idle pclk cycles before the read and delays of 12
  and 20 ns reach the request path.
* The first read after the dfe reset was first stepped by whole pclk
  cycles. The dfe clock phase differs from one reset to the next, so in
  some starts no step met the ready edge and the design itself failed.
  Steps of 2.5 ns meet it in every start tried (zeros, ones, two random).

4. Survivors still open
=======================

No equivalence proof or formal property was completed, so each survivor
below stays open. The reasons are an analysis of the mutated line against
the specification, not proofs. The first row is the default draw's, whose
reasons stand in the design specification, section 13.

.. table:: Survivors without a test or proof

   ========================  ==============================================  ================================================
   Draw and mutant           Change                                          Why the ports do not show it (analysis)
   ========================  ==============================================  ================================================
   default 1, 7, 14, 26, 98  ring read enable at reset, dfe bridge           design specification, section 13
   and s3 96                 deferred, row 3 gate clock, packer room at
                             B = 7, framer idle
   s2 19                     dfe reset synchronizer stage 2 not reset        the dfe domain enters reset one dfe_clk edge
                                                                             later; it drives no port, and only a reset
                                                                             with dfe_clk stopped would be lost
   s2 108, s4 105            gear reset synchronizer stage 2 not reset       the handover flag takes presetn one lclk_hs
                                                                             edge later
   s2 23                     framer holdoff runs 2 to 0                      a frame may start one cycle earlier after a
                                                                             close, which does not reach the link
   s4 95                     ring frame_open stuck at 0                      no frame starts while one is open
   s2 90                     framer read state not reset by link reset       a read under way runs out while the reset
                                                                             lasts
   s2 94                     ring read_start ignores a rewind                the rewind clears that read, and the next
                                                                             start reloads what it loaded
   s3 0                      framer tail loaded at stream index W            the CRC is never ready at W; simulated over
                                                                             every B of the bench, not proved
   s5 95                     CRC lead-beat count loaded without valid        the count is constant over a frame
   s4 108                    dfe bridge deferred never set                   as the default draw's mutant 7
   s6 30                     packer 0 takes up B in the first inactive       the open packet is discarded in that cycle
                             cycle with a packet open
   s6 97                     link bridge snapshot reloaded every cycle       the link takes a request within three link
                                                                             cycles, before the registers can change
   s6 102                    dfe bridge write data loaded without a take     the request synchronizer leaves a cycle
                                                                             without a take after the data change
   s6 108                    link bridge takes again while acknowledging     the same command is taken again until the
                                                                             request falls
   ========================  ==============================================  ================================================

The most tractable proof is s6 102 (the bridge alone, two clocks, with an
invariant on the request synchronizer), then s5 95 and s2 94.

5. Not checked
==============

Only the default draw of the release 1.0 configuration was run. Gate-level
simulation of the new phases ran only in the whole sign-offs of the release
run (r18). The CTRL write sweep across the link reset release has no check
of its own that it reaches its timing window, unlike the other sweeps.

6. Every survivor
=================

The survivors of each draw before and after, with the line each mutates,
as the sign-off's ``mutants.csv`` gives them (draw, run, number, set,
change; paths within the patched source copy)::

   default  before     1 all      rtl/iqs_replay_ring.sv:328: '!rst_n || rewind' stuck at 0, in the logic of u_ring.bank_read_enable
   default  before     7 all      rtl/iqs_reg_bridge.sv:102: u_dfe_bridge.deferred stuck at 0 in 'if (acknowledge_seen) begin', in the logic of u_dfe_bridge.deferred
   default  before    14 all      rtl/iqs_clock_gate.sv:11: u_coef.g_row[0].u_gate.clk inverted at pin CLK of u_coef.g_row[3].u_gate.u_icg
   default  before    26 all      rtl/iqs_packer.sv:34: u_packer0.blocks_applied[0] stuck at 0 in '4'd7: return 5'd17;', in the logic of u_packer0.room (Yosys's $eq, pin A, bit 0 of 4)
   default  before    98 control  rtl/iqs_framer.sv:406: 'frame_carrier == 2'(c)' stuck at 0 in 'frame_active && frame_carrier == 2'(c)', in the logic of u_framer.link_idle
   default  after      1 all      rtl/iqs_replay_ring.sv:328: '!rst_n || rewind' stuck at 0, in the logic of u_ring.bank_read_enable
   default  after      7 all      rtl/iqs_reg_bridge.sv:102: u_dfe_bridge.deferred stuck at 0 in 'if (acknowledge_seen) begin', in the logic of u_dfe_bridge.deferred
   default  after     14 all      rtl/iqs_clock_gate.sv:11: u_coef.g_row[0].u_gate.clk inverted at pin CLK of u_coef.g_row[3].u_gate.u_icg
   default  after     26 all      rtl/iqs_packer.sv:34: u_packer0.blocks_applied[0] stuck at 0 in '4'd7: return 5'd17;', in the logic of u_packer0.room (Yosys's $eq, pin A, bit 0 of 4)
   default  after     98 control  rtl/iqs_framer.sv:406: 'frame_carrier == 2'(c)' stuck at 0 in 'frame_active && frame_carrier == 2'(c)', in the logic of u_framer.link_idle
   seed 2   before     2 all      rtl/iqs_framer.sv:340: u_framer.fifo_flush[3] stuck at 0 in 'fifo_flush[frame_carrier]', in the logic of u_framer.aborting (Yosys's $bmux, pin A, bit 3 of 4)
   seed 2   before    16 all      rtl/iqs_clock_mux.sv:19: u_clocks.u_dfe_test_mux.clk1 inverted at pin B1 of u_clocks.u_pclk_test_mux.u_mux
   seed 2   before    19 all      rtl/iqs_reset_sync.sv:15: u_clocks.u_dfe_reset.stage2 is never reset
   seed 2   before    23 all      rtl/iqs_framer.sv:184: bit 0 of 'holdoff - 2'd1' inverted, in the logic of u_framer.holdoff (Yosys's $sub, pin Y, bit 0 of 2)
   seed 2   before    28 all      rtl/iqs_replay_ring.sv:59: u_ring.write_base[1] stuck at 1 in 'write_pointer <= write_base;', in the logic of u_ring.write_pointer (Yosys's $mux, pin B, bit 1 of 9)
   seed 2   before    29 all      rtl/iqs_replay_ring.sv:200: u_framer.u_crc.rst_n stuck at 0 in 'if (!rst_n) begin', in the logic of u_ring.front_moved
   seed 2   before    90 control  rtl/iqs_framer.sv:209: '!rst_n' stuck at 0 in '!rst_n || aborting', in the logic of u_framer.read_arrive
   seed 2   before    94 control  rtl/iqs_replay_ring.sv:253: '!rewind' stuck at 1, in the logic of u_ring.read_start
   seed 2   before   108 control  rtl/iqs_reset_sync.sv:15: u_clocks.u_gear_reset.stage2 is never reset
   seed 2   after     19 all      rtl/iqs_reset_sync.sv:15: u_clocks.u_dfe_reset.stage2 is never reset
   seed 2   after     23 all      rtl/iqs_framer.sv:184: bit 0 of 'holdoff - 2'd1' inverted, in the logic of u_framer.holdoff (Yosys's $sub, pin Y, bit 0 of 2)
   seed 2   after     90 control  rtl/iqs_framer.sv:209: '!rst_n' stuck at 0 in '!rst_n || aborting', in the logic of u_framer.read_arrive
   seed 2   after     94 control  rtl/iqs_replay_ring.sv:253: '!rewind' stuck at 1, in the logic of u_ring.read_start
   seed 2   after    108 control  rtl/iqs_reset_sync.sv:15: u_clocks.u_gear_reset.stage2 is never reset
   seed 3   before     0 all      rtl/iqs_framer.sv:324: bit 0 of a constant inverted in 'frame_words + 5'd1', in the logic of u_framer.tail_loaded
   seed 3   before    13 all      rtl/bindweed_iqs.sv:244: link_running stuck at 0 in 'link_config[3:0] & {4{link_running}}', in the logic of link_enables (Yosys's $and, pin B, bit 0 of 4)
   seed 3   before    90 control  rtl/iqs_replay_ring.sv:196: 'symbol_distance_bypass < held_bypass' stuck at 1, in the logic of u_ring.symbol_in_range_bypass
   seed 3   before    91 control  rtl/iqs_reg_bridge.sv:108: u_dfe_bridge.resending inverted in '!resending', in the logic of u_dfe_bridge.command_error
   seed 3   before    93 control  rtl/iqs_reg_bridge.sv:110: the value after 'end else if (start) begin' stuck at 0, in the logic of u_link_bridge.resending
   seed 3   before    96 control  rtl/iqs_framer.sv:406: 'frame_carrier == 2'(c)' stuck at 0, in the logic of u_framer.link_idle
   seed 3   after      0 all      rtl/iqs_framer.sv:324: bit 0 of a constant inverted in 'frame_words + 5'd1', in the logic of u_framer.tail_loaded
   seed 3   after     96 control  rtl/iqs_framer.sv:406: 'frame_carrier == 2'(c)' stuck at 0, in the logic of u_framer.link_idle
   seed 4   before     1 all      rtl/iqs_replay_ring.sv:221: u_ring.command_ack stuck at 0 in 'command_ack && command_hit', in the logic of u_ring.ack_hit
   seed 4   before    17 all      rtl/iqs_clock_mux.sv:19: u_clocks.u_dfe_test_mux.clk1 stuck at 1 at pin B1 of u_clocks.u_pclk_test_mux.u_mux
   seed 4   before    95 control  rtl/iqs_replay_ring.sv:52: u_ring.frame_open stuck at 0
   seed 4   before   105 control  rtl/iqs_reset_sync.sv:15: u_clocks.u_gear_reset.stage2 is never reset
   seed 4   before   108 control  rtl/iqs_reg_bridge.sv:113: '!start_config' stuck at 0 in '!start_config && !configured_seen', in the logic of u_dfe_bridge.deferred
   seed 4   after     95 control  rtl/iqs_replay_ring.sv:52: u_ring.frame_open stuck at 0
   seed 4   after    105 control  rtl/iqs_reset_sync.sv:15: u_clocks.u_gear_reset.stage2 is never reset
   seed 4   after    108 control  rtl/iqs_reg_bridge.sv:113: '!start_config' stuck at 0 in '!start_config && !configured_seen', in the logic of u_dfe_bridge.deferred
   seed 5   before     2 all      rtl/iqs_framer.sv:407: u_framer.enables_previous[2] inverted in 'enables[c] && enables_previous[c]', in the logic of u_framer.applied
   seed 5   before    13 all      rtl/bindweed_iqs.sv:195: dfe_running stuck at 1 in 'dfe_config[3:0] & {4{dfe_running}}', in the logic of carrier_active (Yosys's $and, pin B, bit 2 of 4)
   seed 5   before    95 control  rtl/iqs_crc32.sv:107: u_framer.u_crc.in_valid inverted as the condition of 'if (in_valid) begin', in the logic of u_framer.u_crc.term_lead_beats
   seed 5   before    96 control  rtl/iqs_reg_bridge.sv:113: '!start_config && !configured_seen' stuck at 1, in the logic of u_dfe_bridge.deferred
   seed 5   before   100 control  rtl/iqs_link_tracker.sv:164: u_tracker.timeout[6] stuck at 0 in '(timer_reload || timer_expired) ? timeout : timer - 16'd1', in the logic of u_tracker.timer (Yosys's $mux, pin B, bit 6 of 16)
   seed 5   before   101 control  rtl/iqs_framer.sv:172: u_framer.start_frame inverted as the condition of 'if (start_frame) begin', in the logic of u_framer.last_carrier
   seed 5   before   111 control  rtl/iqs_apb_regs.sv:113: u_regs.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_regs.steps
   seed 5   before   114 control  rtl/iqs_reg_bridge.sv:108: u_link_bridge.resending inverted in '!resending', in the logic of u_link_bridge.command_error
   seed 5   after     95 control  rtl/iqs_crc32.sv:107: u_framer.u_crc.in_valid inverted as the condition of 'if (in_valid) begin', in the logic of u_framer.u_crc.term_lead_beats
   seed 6   before    29 all      rtl/iqs_reg_bridge.sv:105: the value after 'end else if (!ready_seen) begin' inverted, in the logic of u_link_bridge.command_error
   seed 6   before    30 all      rtl/iqs_packer.sv:100: '!open' stuck at 1 in '!open && fifo_empty', in the logic of u_packer0.blocks_applied
   seed 6   before    94 control  rtl/iqs_reg_bridge.sv:124: u_dfe_bridge.held_write stuck at 0 in 'if (start) begin', in the logic of u_dfe_bridge.held_write
   seed 6   before    97 control  rtl/iqs_reg_bridge.sv:130: 'start && start_config' stuck at 1, in the logic of u_link_bridge.held_snapshot
   seed 6   before   102 control  rtl/iqs_reg_bridge.sv:212: u_dfe_bridge.take inverted as the condition of 'if (take) begin', in the logic of u_dfe_bridge.register_write_data
   seed 6   before   108 control  rtl/iqs_reg_bridge.sv:153: '!acknowledge' stuck at 1 in 'armed && request_seen && !acknowledge', in the logic of u_link_bridge.take
   seed 6   after     30 all      rtl/iqs_packer.sv:100: '!open' stuck at 1 in '!open && fifo_empty', in the logic of u_packer0.blocks_applied
   seed 6   after     97 control  rtl/iqs_reg_bridge.sv:130: 'start && start_config' stuck at 1, in the logic of u_link_bridge.held_snapshot
   seed 6   after    102 control  rtl/iqs_reg_bridge.sv:212: u_dfe_bridge.take inverted as the condition of 'if (take) begin', in the logic of u_dfe_bridge.register_write_data
   seed 6   after    108 control  rtl/iqs_reg_bridge.sv:153: '!acknowledge' stuck at 1 in 'armed && request_seen && !acknowledge', in the logic of u_link_bridge.take
