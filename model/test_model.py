# Reference model tests

import filecmp
import os
import struct
import subprocess
import sys

import pytest

import naos_frames as fr
import naos_model as model
from naos_program import (
    CW_PFLAG, EOF_IP_BAD, EOF_IP_OK, EOF_L4_BAD, EOF_L4_OK, FLAG_PROGRAM, FLAG_VLAN, Setup,
    connection_hash, control_word,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def frame_events(frame, errors=(), dribble=None, stop=None):
    """Port events for one frame followed by a gap, optionally stopped after some bytes."""
    events = [(model.OP_IDLE, 24), (model.OP_PREAMBLE, 0)]
    for i, value in enumerate(frame):
        if stop is not None and i == stop[0]:
            events.append((model.OP_STOP, stop[1] // 10))
        events.append((model.OP_ERROR_BYTE if i in errors else model.OP_BYTE, value))
    if dribble is not None:
        events.append((model.OP_NIBBLE, dribble))
    events += [(model.OP_IDLE, 24), (model.OP_END, 0)]
    return events


def classify(frame, writes):
    registers = model.Registers()
    for address, data in writes:
        registers.write(address, data)
    engine = model.Engine(registers)
    return engine.classify(model.RxFrame(0, fr.with_fcs(frame), False, 0, 0))


def flat_program(words, branches=(), start_pc=0):
    setup = Setup()
    for address in range(256):
        setup.microcode(address, words.get(address, 0))
    for entry, (address, target, mask, value) in enumerate(branches):
        setup.branch(entry, address, target, mask, value)
    setup.run(start_pc)
    return setup.writes()


# CRC residue
def test_crc_check_value():
    # 0xCBF43926 is the published CRC-32 of "123456789"
    frame = b"123456789" + struct.pack("<I", 0xCBF43926)
    assert model.crc_residue(frame) == model.GOOD_RESIDUE
    assert model.crc_residue(frame[:-1] + bytes([frame[-1] ^ 0x80])) != model.GOOD_RESIDUE


def test_crc_matches_bitwise_register():
    frame = fr.with_fcs(fr.ethernet(fr.BROADCAST, fr.mac("02:00:00:00:00:01"), 0x0806, bytes(28)))
    crc = 0xFFFFFFFF
    for value in frame:
        for bit in range(8):
            feedback = ((crc >> 31) ^ (value >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    assert crc == 0xC704DD7B
    assert model.crc_residue(frame) == crc


# Receive side
def test_receive_dribble_error_and_length():
    good = fr.with_fcs(fr.ethernet(fr.BROADCAST, fr.mac("02:00:00:00:00:01"), 0x0806, bytes(28)))
    frames, drops, _, _ = model.receive(0, frame_events(good, dribble=0xB))
    assert drops == 0 and len(frames) == 1
    assert frames[0].good and frames[0].stored_bytes == 60 and frames[0].words == 15

    frames, _, _, _ = model.receive(0, frame_events(good, errors=(30,)))
    assert not frames[0].fcs_ok and not frames[0].length_error

    giant = fr.with_fcs(bytes(1600))
    frames, _, _, _ = model.receive(0, frame_events(giant))
    assert frames[0].length_error and frames[0].stored_bytes == 1520 and frames[0].words == 380

    frames, _, _, _ = model.receive(0, frame_events(good[:3]))
    assert frames[0].length_error and frames[0].stored_bytes == 0


def test_receive_bad_preamble():
    good = fr.with_fcs(fr.ethernet(fr.BROADCAST, fr.mac("02:00:00:00:00:01"), 0x0806, bytes(28)))
    body = [(model.OP_BYTE, value) for value in good] + [(model.OP_IDLE, 24)]
    pulses = {
        "rises with 0x3": [0x3] + [0x5] * 15 + [0xD],
        "rises with 0xD": [0xD],
        "0x7 in the preamble": [0x5] * 6 + [0x7] + [0x5] * 8 + [0xD],
        "0xE before the delimiter": [0x5] * 14 + [0xE, 0xD],
    }
    for name, nibbles in pulses.items():
        events = [(model.OP_IDLE, 24)] + [(model.OP_NIBBLE, n) for n in nibbles] + body
        frames, _, _, _ = model.receive(0, events + frame_events(good))
        assert len(frames) == 1 and frames[0].good, name

    events = [(model.OP_IDLE, 24)] + [(model.OP_NIBBLE, n) for n in (0x5, 0x5, 0xD)] + body
    frames, _, _, _ = model.receive(0, events + [(model.OP_END, 0)])
    assert len(frames) == 1 and frames[0].good


def test_receive_link_loss_and_pause():
    good = fr.with_fcs(fr.ethernet(fr.BROADCAST, fr.mac("02:00:00:00:00:01"), 0x0806, bytes(28)))
    frames, drops, _, _ = model.receive(0, frame_events(good, stop=(20, 40)))
    assert drops == 0 and len(frames) == 1 and frames[0].good

    events = frame_events(good)[:-1] + [(model.OP_PREAMBLE, 0)]
    events += [(model.OP_BYTE, value) for value in good[:20]]
    events += [(model.OP_STOP, 200), (model.OP_IDLE, 24)] + frame_events(good)
    frames, drops, _, _ = model.receive(0, events)
    assert drops == 1 and len(frames) == 2 and all(frame.good for frame in frames)

    with pytest.raises(model.ModelError):
        model.receive(0, frame_events(good, stop=(20, 100)))


# Refused start delimiters
def short_frame(nibbles, data=b"", gap=1):
    """Port events for a frame behind nibbles 0x5 nibbles and the delimiter, then a gap."""
    events = [(model.OP_NIBBLE, 0x5)] * nibbles + [(model.OP_NIBBLE, 0xD)]
    events += [(model.OP_BYTE, value) for value in data]
    return events + [(model.OP_IDLE, gap)] * bool(gap)


GOOD = fr.with_fcs(fr.ethernet(fr.BROADCAST, fr.mac("02:00:00:00:00:01"), 0x0806, bytes(46)))


def test_refused_delimiter():
    # The first frame is released 5 or 6 edges after its end, and the runt ends 3
    # edges after it, so a delimiter 5 edges after the end is always refused.
    head = [(model.OP_IDLE, 24), (model.OP_PREAMBLE, 0)] + [(model.OP_BYTE, value) for value in GOOD]
    head += [(model.OP_IDLE, 1)] + short_frame(1)
    tail = [(model.OP_IDLE, 24), (model.OP_END, 0)]
    frames, drops, refused, _ = model.receive(0, head + short_frame(1, GOOD, 0) + tail)
    assert drops == 0 and refused == 1
    assert [frame.length for frame in frames] == [64, 0]

    with pytest.raises(model.ModelError, match="may or may not be refused"):
        model.receive(0, head + short_frame(2, GOOD, 0) + tail)

    frames, _, refused, _ = model.receive(0, head + short_frame(3, GOOD, 0) + tail)
    assert refused == 0 and [frame.length for frame in frames] == [64, 0, 64]


@pytest.mark.parametrize("nibbles, refused", [(1, 1), (3, 1), (4, None), (5, None), (6, 0)])
def test_refusal_behind_runts(nibbles, refused):
    # A runt without bytes waits 8 to 10 edges for its echo, up and down, so the
    # window for a third delimiter is longer than behind a full frame.
    events = [(model.OP_IDLE, 24)] + short_frame(1) + short_frame(1)
    events += short_frame(nibbles, bytes(20), 40) + [(model.OP_END, 0)]
    if refused is None:
        with pytest.raises(model.ModelError):
            model.receive(0, events)
        return
    frames, _, count, _ = model.receive(0, events)
    assert count == refused and len(frames) == 3 - refused


def test_refusal_counted_in_overflow_drops():
    events = [(model.OP_IDLE, 24), (model.OP_PREAMBLE, 0)] + [(model.OP_BYTE, value) for value in GOOD]
    events += [(model.OP_IDLE, 1)] + short_frame(1) + short_frame(1, GOOD, 24)
    events += frame_events(GOOD)
    idle = [(model.OP_IDLE, 24), (model.OP_END, 0)]
    result = model.run(flat_program({}), [events, idle, idle, idle])
    assert result.counters[0] == [2, 0, 1, 1, 0]
    assert result.counters[1] == [0] * 5
    assert len(result.frames) == 2


def test_refusal_window_with_pause_or_loss():
    head = [(model.OP_IDLE, 24), (model.OP_PREAMBLE, 0)] + [(model.OP_BYTE, value) for value in GOOD]
    head += [(model.OP_IDLE, 1)] + short_frame(1)
    with pytest.raises(model.ModelError, match="pause"):
        model.receive(0, head + [(model.OP_STOP, 4)] + short_frame(1, GOOD, 24) + [(model.OP_END, 0)])

    # A runt that ended behind a frame is still waiting 12 edges after its end.
    events = [(model.OP_IDLE, 24)] + short_frame(1) + short_frame(1, gap=12)
    with pytest.raises(model.ModelError, match="waits for its echo"):
        model.receive(0, events + [(model.OP_STOP, 100), (model.OP_IDLE, 24), (model.OP_END, 0)])


# Checksums
def test_ip_header_checksum_known_header():
    # a widely published example header whose checksum is 0xB861
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    sum_words = sum(struct.unpack(">10H", header))
    while sum_words >> 16:
        sum_words = (sum_words & 0xFFFF) + (sum_words >> 16)
    assert ~sum_words & 0xFFFF == 0xB861

    header = header[:10] + b"\xb8\x61" + header[12:]
    udp = bytes.fromhex("0035d1cd005f0000") + bytes(87)
    frame = fr.ethernet(fr.mac("02:00:00:00:00:02"), fr.mac("02:00:00:00:00:01"), 0x0800,
                        header + udp)
    writes = flat_program({0: control_word(csum_ip=True)})
    result = classify(frame, writes)
    assert result.eof & (EOF_IP_OK | EOF_IP_BAD) == EOF_IP_OK

    result = classify(fr.corrupt(frame, 14 + 8), writes)
    assert result.eof & (EOF_IP_OK | EOF_IP_BAD) == EOF_IP_BAD


def independent_l4_sum(source, destination, protocol, segment):
    pseudo = source + destination + bytes([0, protocol]) + len(segment).to_bytes(2, "big")
    data = pseudo + segment + (b"\x00" if len(segment) % 2 else b"")
    value = int.from_bytes(data, "big")
    total = 0
    while value:
        total += value & 0xFFFF
        value >>= 16
    return total % 0xFFFF or 0xFFFF


@pytest.mark.parametrize("protocol", [6, 17])
def test_l4_checksum_known_frame(protocol):
    source = bytes([192, 168, 0, 1])
    destination = bytes([192, 168, 0, 199])
    if protocol == 6:
        segment = bytearray(struct.pack(">HHIIBBHHH", 1024, 80, 7, 0, 0x50, 0x18, 512, 0, 0)
                            + b"odd payload")
        at = 16
        header = 20
    else:
        segment = bytearray(struct.pack(">HHHH", 53, 1053, 8 + 11, 0) + b"odd payload")
        at = 6
        header = 8
    segment[at:at + 2] = (~independent_l4_sum(source, destination, protocol, bytes(segment))
                          & 0xFFFF).to_bytes(2, "big")
    assert independent_l4_sum(source, destination, protocol, bytes(segment)) == 0xFFFF

    packet = fr.ipv4(source, destination, protocol, bytes(segment))
    frame = fr.ethernet(fr.mac("02:00:00:00:00:02"), fr.mac("02:00:00:00:00:01"), 0x0800,
                        packet, vlan=0x0123)
    writes = flat_program({0: control_word(csum_l4=True)})
    assert classify(frame, writes).eof & (EOF_L4_OK | EOF_L4_BAD) == EOF_L4_OK
    broken = fr.corrupt(frame, 18 + 20 + header)
    assert classify(broken, writes).eof & (EOF_L4_OK | EOF_L4_BAD) == EOF_L4_BAD


def test_udp_zero_checksum_and_other_protocol():
    source = fr.ipv4_address("10.0.0.1")
    destination = fr.ipv4_address("10.0.0.2")
    writes = flat_program({0: control_word(csum_l4=True)})
    udp = fr.udp(source, destination, 1, 2, bytes(30), zero_checksum=True)
    frame = fr.ethernet(fr.BROADCAST, fr.BROADCAST, 0x0800, fr.ipv4(source, destination, 17, udp))
    assert classify(frame, writes).eof & EOF_L4_OK
    icmp = fr.ethernet(fr.BROADCAST, fr.BROADCAST, 0x0800, fr.ipv4(source, destination, 1, bytes(40)))
    assert classify(icmp, writes).eof & EOF_L4_BAD


@pytest.mark.parametrize("vlan", [None, 0x0064])
def test_header_past_stored_bytes(vlan):
    # IHL 15 with a total length of 40: the 60-byte header runs past B = 60
    ip = 18 if vlan is not None else 14
    source = fr.ipv4_address("10.0.0.1")
    destination = fr.ipv4_address("10.0.0.2")
    options = bytes(range(1, 41))
    packet = bytearray(fr.ipv4(source, destination, 6, b"", options=options, total_length=40))
    frame = bytearray(fr.ethernet(fr.BROADCAST, fr.BROADCAST, 0x0800, bytes(packet), vlan))
    del frame[60:]
    assert ip + 60 > len(frame) and ip + 40 <= len(frame)

    # make the stored header bytes, with zeros for the rest, fold to 0xFFFF
    frame[ip + 10:ip + 12] = bytes(2)
    stored = model.fold(model.halves_sum(bytes(frame[ip:])))
    frame[ip + 10:ip + 12] = (~stored & 0xFFFF).to_bytes(2, "big")
    assert model.fold(model.halves_sum(bytes(frame[ip:]))) == 0xFFFF

    writes = flat_program({0: control_word(csum_ip=True, csum_l4=True)})
    eof = classify(bytes(frame), writes).eof
    assert eof & (EOF_IP_OK | EOF_IP_BAD) == EOF_IP_BAD
    assert eof & (EOF_L4_OK | EOF_L4_BAD) == EOF_L4_BAD


# Connection hash
def test_hash_and_tag_hand_values():
    assert connection_hash(0, 0, 0x1FF) == (0x1FF, 0x1FF)
    assert connection_hash(0x80000000, 0, 0) == (0x020, 0x800000)
    assert connection_hash(0, 0x00000200, 0) == (0x020, 0x020000)


def test_hash_and_tag_bit_slices():
    field0 = int.from_bytes(fr.ipv4_address("10.0.0.1"), "big")
    field1 = int.from_bytes(fr.ipv4_address("10.0.0.2"), "big")
    field2 = 40000 << 16 | 502
    bits = f"{field0:032b}{field1:032b}{field2:032b}"[::-1] + "0" * 3
    index = 0
    for i in range(11):
        index ^= int(bits[9 * i:9 * i + 9][::-1], 2)
    tag = 0
    for i in range(4):
        tag ^= int(bits[24 * i:24 * i + 24][::-1], 2)
    assert connection_hash(field0, field1, field2) == (index, tag)

    # 0x4001F6 ^ 0x00029C ^ 0x010A00 ^ 0x0A0000 worked out by hand
    assert tag == 0x4B096A


# Branch unit
def test_branch_sequence_with_flag_delay():
    words = {address: 0 for address in range(256)}
    words[2] = control_word(pflag=True)
    branches = [
        (6, 100, FLAG_VLAN, FLAG_VLAN),
        (7, 100, FLAG_VLAN, FLAG_VLAN),
        (5, 50, FLAG_PROGRAM, FLAG_PROGRAM),
        (6, 50, FLAG_PROGRAM, FLAG_PROGRAM),
        (101, 200, 0, 0),
    ]
    writes = flat_program(words, branches)
    frame = fr.ethernet(fr.BROADCAST, fr.mac("02:00:00:00:00:01"), 0x0806, bytes(60), vlan=5)
    trace = classify(frame, writes).trace

    # VLAN is set after word 3, so word 8 is the first that can branch on it.
    # PFLAG on word 2 reaches the decision for word 7 first, which entry 3 takes.
    assert trace[:10] == [0, 1, 2, 3, 4, 5, 6, 50, 51, 52]
    assert words[2] & CW_PFLAG

    words[2] = 0
    trace = classify(frame, flat_program(words, branches)).trace
    assert trace[:11] == [0, 1, 2, 3, 4, 5, 6, 7, 100, 101, 200]

    untagged = fr.ethernet(fr.BROADCAST, fr.mac("02:00:00:00:00:01"), 0x0806, bytes(64))
    trace = classify(untagged, flat_program(words, branches)).trace
    assert trace[:12] == list(range(12))


def test_pc_wraps_at_256():
    words = {address: 0 for address in range(256)}
    frame = fr.ethernet(fr.BROADCAST, fr.mac("02:00:00:00:00:01"), 0x0806, bytes(60))
    trace = classify(frame, flat_program(words, start_pc=250)).trace
    assert trace[:8] == [250, 251, 252, 253, 254, 255, 0, 1]


# Generated cases
def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(CASES, "gen_cases.py"), "--out", str(tmp_path)],
                   check=True)
    names = sorted(os.listdir(tmp_path))
    assert names, "the generator wrote no case"
    for name in names:
        fresh = os.path.join(tmp_path, name)
        stored = os.path.join(CASES, name)
        files = sorted(os.listdir(fresh))
        assert sorted(os.listdir(stored)) == files, name
        _, mismatch, errors = filecmp.cmpfiles(fresh, stored, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def test_cases_match_model():
    folders = sorted(entry.path for entry in os.scandir(CASES) if entry.is_dir()
                     and os.path.exists(os.path.join(entry.path, "expect.hex")))
    assert folders
    for folder in folders:
        _, problems = model.check_case(folder)
        assert not problems, (folder, problems)
