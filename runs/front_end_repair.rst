Receive front end repair after release 1.2
==========================================

Four defects of the release 1.2 receive front end were repaired in port_rx
and port_monitor. Each has a check in the bench that fails on the release 1.2
RTL (commit 2cae317) and passes on the repaired RTL.

Defects, causes and repairs
---------------------------

Frame behind a waiting frame.
   A frame that started while the frame before it waited for its echo had no
   open flag, because port_rx raised frame_open only while no frame was
   pending. A clock stop then lost it without a count, or committed it as a
   length error when rx_dv fell at the first edge after the restart. A runt
   that had ended behind a waiting frame was lost the same way, which the
   documents listed as a known limitation. port_rx now has two open flags,
   each with its own echo, and a frame takes the flag that the frame waiting
   for release does not hold. port_monitor counts each flag set at the loss,
   the second drop once the first has been taken, and sets the echo of each
   counted frame until the loss is released.

Stop right after the start delimiter.
   The delimiter was found in the registered nibble, so the open flag rose
   one edge after the edge that sampled 0xD. A stop right after that edge
   lost the frame without a count. The flag now rises at the edge that
   samples the delimiter on the MII pins.

Two close stops in one frame.
   loss_ack followed the synchronized loss, while frame_open cleared one edge
   later. With the clock stopped again at that point, the second loss counted
   the frame again. loss_ack is now a register, set one edge after the loss
   with both open flags clear, and the crossing entry names it.

rx_er on the preamble or the delimiter.
   rx_error was set only for data nibbles and cleared at frame_start. er_in
   now stays high through the rx_dv pulse from the first nibble that has
   rx_er, and rx_error takes it at frame_start.

Checks
------

The stop sweep of the stop_restart run has seven more rounds: stops behind a
waiting frame (kind 0, where round 2 stops while a runt without bytes and the
frame behind it are both open, so that one stop counts two), at the delimiter
(kind 1) and twice in one frame (kind 2). The refusal run requires the runt behind a waiting frame to be
counted once, as a link drop or a length error. The mixed run sends three
good frames a port with rx_er on a preamble nibble or on the delimiter.

The failing lines come from the current bench built against the release 1.2
RTL (``git show 2cae317:rtl/<file>`` for each file) with the sign-off
command's Verilator options, one run at a time (``+test=stop_restart``,
``+test=refusal``, ``+test=mixed``)::

    [  938852.3 ns] ERROR: start stop kind 0 round 0: port 0 LENGTH_ERRORS moved by 1, expected 0
    [  939095.8 ns] ERROR: start stop kind 0 round 0: port 0 LINK_DROPS moved by 0, expected 1
    [  975601.6 ns] ERROR: start stop kind 0 round 2: port 0 LINK_DROPS moved by 1, expected 2
    [  995115.5 ns] ERROR: start stop kind 1 round 0: port 0 LINK_DROPS moved by 0, expected 1
    [ 1021568.7 ns] ERROR: start stop kind 1 round 1: port 0 LINK_DROPS moved by 0, expected 1
    [ 1060596.3 ns] ERROR: start stop kind 2 round 0: port 0 LINK_DROPS moved by 2, expected 1
    BENCH FAIL: 36 errors in run stop_restart

    [  182048.2 ns] ERROR: port 0: one runt moved LENGTH_ERRORS by 0 and LINK_DROPS by 0
    BENCH FAIL: 13 errors in run refusal

    [  367479.9 ns] ERROR: unexpected frame: port 2 B 67 verdict 5 match 0/0 queue 0 ip 00 l4 00 conn 00 class 4 vlan 0 index 0 seq 44, 17 payload words
    [  391500.0 ns] ERROR: counter port 0 FCS_ERRORS reads 0, expected 3
    BENCH FAIL: 20 errors in run mixed

Every round of the new stop rounds fails on all four ports, and the refusal
run loses the runt in 9 of its 12 stops.

Results on the repaired RTL
---------------------------

``signoff run signoff/naos_ppe.toml --only design,bench -j 4`` passes all
twelve runs, and ``--only coverage,mutants`` gives 99.77% of lines, 99.34% of
branches, 27 of 30 mutants and 20 of 20 control mutants, with the same three
survivors as the release 1.2 RTL. The RTL part of the
stop/restart test (``scripts/stop_restart.py --part rtl``) passes with 45,079
clk_core cycles of traffic, as before.

The restart window moves one edge later, because loss_ack comes one or two
edges later. A simulation of port 0 over random clock phases, stops with
edge gaps of 140 to 300 ns and of 1 and 20 us, and preambles of 1 to 19
nibbles gave these figures on the repaired RTL (release 1.2 in brackets):
a frame whose rx_dv is high at any of the first six edges after the restart
(five) is ignored, one first high at the seventh edge (sixth) in about 70%
of phases, one at the eighth or ninth edge (up to the eighth) only after
stops of less than 250 ns, and every later frame is received. No ignored
frame was counted. The model's restart guard is 10 cycles for that reason.
A runt behind a runt is refused one nibble earlier, because its open flag
rises one edge earlier, and the model's refusal test follows. The commit
edge after rx_dv falls is one edge earlier for a frame that ends before its
third nibble: 8 to 9 edges with no nibble after the delimiter (9 to 10), 7
to 8 with one nibble (8 to 9), 6 to 7 with one byte (7 to 8), and 5 to 6
from three nibbles on, as before. Naos-PPE interface, section Clocks, resets
and link loss, states the bounds.
