#!/usr/bin/env python3
# Test case generator

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, HERE)

import default_program  # noqa: E402
import naos_frames as fr  # noqa: E402
import naos_model as model  # noqa: E402
from naos_program import (  # noqa: E402
    BRANCH_ENTRIES, COUNTER_NAMES, FIELDS, PORTS, Setup, connection_entry,
    connection_hash, control_word,
)

GAP = 24
RX_NS = model.RX_PERIOD_NS
CORE_NS = model.CORE_PERIOD_NS
LIMITS = {"port": 65536, "expect": 16384, "setup": 4096}

STATION = fr.mac("02:4e:50:00:00:01")
HOSTS = [fr.mac(f"02:00:00:00:01:{p:02x}") for p in range(PORTS)]
PEER = fr.mac("02:00:00:00:02:01")
PREAMBLE = [0x5] * 15 + [0xD]

# TCP options by length: MSS, MSS and SACK permitted, timestamps, and a full 40 bytes
TCP_OPTIONS = {
    4: bytes([2, 4, 0x05, 0xB4]),
    8: bytes([2, 4, 0x05, 0xB4, 4, 2, 1, 1]),
    12: bytes([1, 1, 8, 10, 0x00, 0x01, 0xE2, 0x40, 0x00, 0x00, 0x00, 0x00]),
    40: bytes([2, 4, 0x05, 0xB4, 1, 3, 3, 7, 4, 2, 8, 10]) + bytes(range(1, 9))
        + bytes([1] * 19 + [0]),
}


# Wire streams
class PortStream:
    def __init__(self, port):
        self.port = port
        self.entries = []
        self.time_ns = 0.0

    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, 0xFFF)
            self.entries.append(step)
            self.time_ns += step * RX_NS
            cycles -= step

    def until(self, time_ns):
        self.idle(math.ceil((time_ns - self.time_ns) / RX_NS))

    def stop(self, duration_ns):
        argument = round(duration_ns / 10)
        assert 0 < argument <= 0xFFF
        self.entries.append(0x4000 | argument)
        self.time_ns += argument * 10

    def frame(self, data, errors=(), dribble=None, cut=None, pause=None, gap=GAP):
        """Send preamble and bytes (FCS included). cut leaves the frame open after that many bytes."""
        self.entries.append(0x1000)
        self.time_ns += 16 * RX_NS
        for i, value in enumerate(data if cut is None else data[:cut]):
            if pause is not None and i == pause[0]:
                self.stop(pause[1])
            self.entries.append((0x3000 if i in errors else 0x2000) | value)
            self.time_ns += 2 * RX_NS
        if dribble is not None:
            self.entries.append(0x5000 | dribble)
            self.time_ns += RX_NS
        if cut is None:
            self.idle(gap)

    def pulse(self, nibbles, data=b"", gap=GAP):
        """Raise rx_dv for the given nibbles and then the bytes, with no preamble of its own."""
        for nibble in nibbles:
            self.entries.append(0x5000 | nibble)
            self.time_ns += RX_NS
        for value in data:
            self.entries.append(0x2000 | value)
            self.time_ns += 2 * RX_NS
        self.idle(gap)

    def lines(self):
        return [f"{entry:04X}" for entry in self.entries] + ["F000"]


def frame_ns(length, gap=GAP):
    return (16 + 2 * length + gap) * RX_NS


# Traffic of the default program
class Connection:
    def __init__(self, source, destination, source_port, destination_port):
        self.source = fr.ipv4_address(source)
        self.destination = fr.ipv4_address(destination)
        self.source_port = source_port
        self.destination_port = destination_port

    def key(self):
        return connection_hash(int.from_bytes(self.source, "big"),
                               int.from_bytes(self.destination, "big"),
                               self.source_port << 16 | self.destination_port)


def tcp_frame(conn, sequence, payload_bytes, vlan=None, destination=STATION, source=PEER,
              options=b"", fragment=0, bad_ip=False, bad_l4=False, ident=1, tcp_options=b""):
    payload = fr.sized_payload(0, payload_bytes, sequence)
    segment = fr.tcp(conn.source, conn.destination, conn.source_port, conn.destination_port,
                     sequence, payload, options=tcp_options)
    packet = fr.ipv4(conn.source, conn.destination, fr.PROTO_TCP, segment, options=options,
                     fragment=fragment, ident=ident)
    frame = fr.ethernet(destination, source, fr.ETHERTYPE_IPV4, packet, vlan)
    ip = 18 if vlan is not None else 14
    if bad_ip:
        frame = fr.corrupt(frame, ip + 10)
    if bad_l4:
        frame = fr.corrupt(frame, ip + 20 + len(options) + 16)
    return frame


def udp_frame(source, destination, ports, payload_bytes, vlan=None, mac_destination=STATION,
              mac_source=PEER, zero_checksum=False, bad_l4=False, fragment=0, total_length=None):
    source = fr.ipv4_address(source)
    destination = fr.ipv4_address(destination)
    payload = fr.sized_payload(0, payload_bytes, ports[0])
    datagram = fr.udp(source, destination, ports[0], ports[1], payload, zero_checksum)
    packet = fr.ipv4(source, destination, fr.PROTO_UDP, datagram, fragment=fragment,
                     total_length=total_length)
    frame = fr.ethernet(mac_destination, mac_source, fr.ETHERTYPE_IPV4, packet, vlan)
    if bad_l4:
        frame = fr.corrupt(frame, (18 if vlan is not None else 14) + 26)
    return frame


def icmp_frame(payload_bytes, vlan=None, bad_ip=False, destination=STATION):
    source = fr.ipv4_address("10.0.9.1")
    target = fr.ipv4_address("10.0.0.2")
    body = bytes([8, 0, 0, 0]) + fr.sized_payload(0, payload_bytes, 3)
    body = body[:2] + fr.checksum(body).to_bytes(2, "big") + body[4:]
    frame = fr.ethernet(destination, PEER, fr.ETHERTYPE_IPV4,
                        fr.ipv4(source, target, fr.PROTO_ICMP, body), vlan)
    if bad_ip:
        frame = fr.corrupt(frame, (18 if vlan is not None else 14) + 10)
    return frame


def long_header_frame(stored_bytes, ihl, total_length, vlan=None):
    """IPv4 frame cut at stored_bytes, with a header checksum over the stored header bytes alone."""
    ip = 18 if vlan is not None else 14
    options = bytes(range(1, 4 * ihl - 19))
    packet = fr.ipv4(fr.ipv4_address("10.0.5.1"), fr.ipv4_address("10.0.0.2"), fr.PROTO_UDP, b"",
                     options=options, total_length=total_length)
    frame = bytearray(fr.ethernet(STATION, PEER, fr.ETHERTYPE_IPV4, packet, vlan)[:stored_bytes])
    frame[ip + 10:ip + 12] = bytes(2)
    frame[ip + 10:ip + 12] = fr.checksum(bytes(frame[ip:])).to_bytes(2, "big")
    return bytes(frame)


def arp_frame(destination=fr.BROADCAST, vlan=None):
    body = fr.arp_request(PEER, fr.ipv4_address("10.0.0.9"), fr.ipv4_address("10.0.0.2"))
    return fr.ethernet(destination, PEER, fr.ETHERTYPE_ARP, body, vlan)


def ipv6_frame(payload_bytes, destination=fr.mac("33:33:00:00:00:01")):
    body = fr.ipv6(bytes(15) + b"\x01", bytes([0xFF, 0x02] + [0] * 13 + [1]), 59,
                   fr.sized_payload(0, payload_bytes, 6))
    return fr.ethernet(destination, PEER, fr.ETHERTYPE_IPV6, body)


def sized(builder, stored_bytes, header_bytes, **options):
    """Build a frame whose stored byte count (FCS excluded) is stored_bytes."""
    frame = builder(max(0, stored_bytes - header_bytes), **options)
    assert len(frame) == stored_bytes, (len(frame), stored_bytes)
    return frame


def default_setup():
    setup = Setup()
    default_program.load(setup)
    return setup


def add_connections(setup, streams, preload, hold=None):
    """Write every connection entry that a lookup of the case reads."""
    dry = Setup()
    dry.ucode, dry.tables, dry.control = setup.ucode, setup.tables, setup.control
    result = model.run(dry.writes(), [parse(stream) for stream in streams], hold, strict=False)
    indices = {lookup.index for lookup in result.lookups} | set(preload)
    for index in sorted(indices):
        setup.connection(index, preload.get(index, 0))
    return result


def parse(stream):
    return model.parse_port_file(stream.lines())


# Case files
def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write(model.GENERATED_LINE + "\n")
        for line in lines:
            handle.write(line + "\n")


def write_case(root, name, setup, streams, hold=None, notes=()):
    writes = setup.writes()
    result = model.run(writes, [parse(stream) for stream in streams], hold)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)

    # check the bench array sizes
    setup_lines = [f"{address:04X}{data:08X}" for address, data in writes] + ["FFFFFFFFFFFF"]
    expect = model.expect_lines(result)
    port_lines = [stream.lines() for stream in streams]
    if len(setup_lines) > LIMITS["setup"] or len(expect) > LIMITS["expect"] or \
            max(len(lines) for lines in port_lines) > LIMITS["port"]:
        raise SystemExit(f"case {name} exceeds a testbench array size")

    # write the files
    write_hex(os.path.join(folder, "setup.hex"), setup_lines)
    for port, lines in enumerate(port_lines):
        write_hex(os.path.join(folder, f"port{port}.hex"), lines)
    write_hex(os.path.join(folder, "expect.hex"), expect)
    write_hex(os.path.join(folder, "counters.hex"), model.counter_lines(result))
    hold_path = os.path.join(folder, "hold.hex")
    if hold is not None:
        write_hex(hold_path, [f"{hold:08X}"])
    elif os.path.exists(hold_path):
        os.remove(hold_path)

    # describe the case
    traffic_ns = max(stream.time_ns for stream in streams)
    cycles = math.ceil(traffic_ns / CORE_NS)
    lines = [model.GENERATED_LINE, f"case {name}"] + list(notes)
    lines.append(f"traffic {traffic_ns / 1000:.1f} us, {cycles} clk_core cycles")
    lines.append(f"setup writes {len(writes)}, expect entries {len(expect)}, "
                 f"port entries {', '.join(str(len(p)) for p in port_lines)}")
    if hold is not None:
        earliest = earliest_release(result, writes, streams, hold)
        lines.append(f"payload stream held from the start of traffic until clk_core cycle {hold} "
                     f"(hold.hex), any release from cycle {earliest} on gives the same result")
    for port in range(PORTS):
        counts = ", ".join(f"{label} {value}" for label, value
                           in zip(COUNTER_NAMES, result.counters[port]))
        lines.append(f"port {port}: received {len(result.received[port])}, {counts}")
    for port in range(PORTS):
        for number, item in enumerate(f for f in result.frames if f.port == port):
            lines.append(f"port {port} frame {number}: {model.describe(item.descriptor)}")
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    streamed = len(result.frames)
    print(f"case {name}: {streamed} frames streamed, {len(expect)} expect entries, "
          f"{len(writes)} setup writes, about {cycles} cycles of traffic")
    return result


def earliest_release(result, writes, streams, hold):
    """Check that an earlier release of the held stream changes nothing."""
    held = [frame.end_ns for frames in result.received for frame in frames
            if frame.end_ns < hold * CORE_NS]
    earliest = math.ceil((max(held) + 1000) / CORE_NS)
    other = model.run(writes, [parse(stream) for stream in streams], earliest)
    if model.expect_lines(other) != model.expect_lines(result) or \
            model.counter_lines(other) != model.counter_lines(result):
        raise SystemExit(f"the result depends on the release cycle between {earliest} and {hold}")
    return earliest


# Case: regs
def case_regs(root):
    setup = default_setup()
    mixed_matches(setup)
    streams = [PortStream(port) for port in range(PORTS)]
    for stream in streams:
        stream.idle(100)
    preload = {
        0x000: connection_entry(0xABCDEF, 0x01234567, queue=3, track=True),
        0x155: connection_entry(0x123456, 0xFEDCBA98, queue=12),
        0x1FF: connection_entry(0xFFFFFF, 0xFFFFFFFF, queue=15, valid=False, track=True),
    }
    add_connections(setup, streams, preload)
    write_case(root, "regs", setup, streams,
               notes=["default program, match table and three connection entries loaded, no traffic"])


# Case: workload
def case_workload(root):
    rng = random.Random(101)
    setup = default_setup()
    streams = [PortStream(port) for port in range(PORTS)]
    tracked = [Connection(f"10.1.{p}.1", "10.0.0.2", 41000 + p, 502) for p in range(PORTS)]
    others = [Connection(f"10.2.{i}.7", "10.0.0.2", 50000 + i, 80) for i in range(4)]
    sequence = [0x01000000 * (p + 1) for p in range(PORTS)]
    preload = {}
    for p, conn in enumerate(tracked):
        index, tag = conn.key()
        preload[index] = connection_entry(tag, sequence[p], queue=4 + p, track=True)
    assert len(preload) == PORTS

    kinds = ["tcp"] * 8 + ["tcp_vlan"] * 2 + ["tcp_other"] * 3 + ["udp"] * 4 + \
            ["udp_vlan", "icmp", "arp", "ipv6"]
    for p, stream in enumerate(streams):
        stream.idle(GAP + 11 * p)
        for i in range(40):
            kind = rng.choice(kinds)
            if kind == "tcp":
                frame = tcp_frame(tracked[p], sequence[p], 6)
                sequence[p] += 6
            elif kind == "tcp_vlan":
                frame = tcp_frame(tracked[p], sequence[p], 2, vlan=0x0064)
                sequence[p] += 2
            elif kind == "tcp_other":
                frame = tcp_frame(rng.choice(others), rng.getrandbits(32), 6)
            elif kind == "udp":
                frame = udp_frame("10.3.0.5", "10.0.0.2", (5000 + p, 2222), 18)
            elif kind == "udp_vlan":
                frame = udp_frame("10.3.0.5", "10.0.0.2", (5000 + p, 2222), 14, vlan=0x0064)
            elif kind == "icmp":
                frame = icmp_frame(18)
            elif kind == "arp":
                frame = arp_frame()
            else:
                frame = ipv6_frame(6)
            assert len(frame) == 60
            stream.frame(fr.with_fcs(frame))

    # idle window with links up
    end_ns = max(stream.time_ns for stream in streams) + 24000
    for stream in streams:
        stream.until(end_ns)

    add_connections(setup, streams, preload)
    write_case(root, "workload", setup, streams, notes=[
        "default program, 40 frames of 64 bytes a port at line rate (gap 24 nibbles)",
        "then 24 us idle with the links up",
        "one tracked TCP connection a port, all its frames in order",
    ])


# Case: mixed
def mixed_matches(setup):
    setup.match(0, enable=False)
    setup.match(1, destination=STATION, destination_mask=bytes([0xFF] * 6))
    setup.match(2, ethertype=fr.ETHERTYPE_ARP, ethertype_mask=0xFFFF)
    setup.match(3, vlan=100, vlan_mask=0xFFF, ethertype=fr.ETHERTYPE_IPV4, ethertype_mask=0xFFFF)
    setup.match(4, vlan=0, vlan_mask=0xFFF, ethertype=fr.ETHERTYPE_IPV6, ethertype_mask=0xFFFF)
    setup.match(15, destination=fr.mac("01:00:5e:00:00:00"),
                destination_mask=fr.mac("ff:ff:ff:80:00:00"))


def case_mixed(root):
    setup = default_setup()
    mixed_matches(setup)
    streams = [PortStream(port) for port in range(PORTS)]
    vlan100 = 0xA064
    vlan200 = 0x00C8

    # connections
    conn_a = Connection("10.0.0.1", "10.0.0.2", 40000, 502)
    conn_b = Connection("10.0.1.1", "10.0.0.2", 40001, 44818)
    conn_c = Connection("10.0.2.1", "10.0.0.2", 40002, 502)
    other = Connection("10.0.3.1", "10.0.0.2", 40003, 80)
    base_a = 0x10000000
    base_c = 0xFFFFFFC0
    preload = {}
    for conn, entry in ((conn_a, (base_a, 5, True)), (conn_b, (0x2000, 6, False)),
                        (conn_c, (base_c, 7, True))):
        index, tag = conn.key()
        preload[index] = connection_entry(tag, entry[0], queue=entry[1], track=entry[2])
    assert len(preload) == 3

    # port 0: one tracked connection in and out of order
    s = streams[0]
    s.idle(GAP)
    for frame in (
        tcp_frame(conn_a, base_a, 100),
        tcp_frame(conn_a, base_a + 100, 20, vlan=vlan100),
        tcp_frame(conn_a, base_a + 600, 10),
        tcp_frame(conn_a, base_a + 120, 30, vlan=vlan100),
        tcp_frame(conn_a, base_a + 150, 0),
        tcp_frame(conn_a, base_a + 150, 40, bad_l4=True),
        tcp_frame(conn_a, base_a + 190, 1, vlan=vlan100),
        tcp_frame(conn_a, base_a + 191, 7, destination=fr.BROADCAST),
        tcp_frame(conn_a, base_a + 198, 9, tcp_options=TCP_OPTIONS[4]),
        tcp_frame(conn_a, base_a + 207, 3, tcp_options=TCP_OPTIONS[8]),
        tcp_frame(conn_a, base_a + 210, 5, vlan=vlan100, tcp_options=TCP_OPTIONS[12]),
        tcp_frame(conn_a, base_a + 215, 2, tcp_options=TCP_OPTIONS[40]),
        tcp_frame(conn_a, base_a + 217, 4),
        tcp_frame(conn_c, base_c, 100),
        tcp_frame(conn_c, (base_c + 100) & 0xFFFFFFFF, 5, vlan=vlan200),
        tcp_frame(other, 77, 600),
    ):
        s.frame(fr.with_fcs(frame))
    s.frame(fr.with_fcs(fr.ethernet(STATION, PEER, 0x88B5, fr.sized_payload(0, 1519 - 14, 5))))

    # port 1: UDP, other IPv4, checksum errors, an untracked connection
    s = streams[1]
    s.idle(GAP + 5)
    for frame in (
        udp_frame("10.0.5.1", "10.0.0.2", (1234, 2222), 200),
        udp_frame("10.0.5.1", "10.0.0.2", (1234, 2222), 31, zero_checksum=True),
        udp_frame("10.0.5.1", "10.0.0.2", (1234, 2222), 50, bad_l4=True),
        udp_frame("10.0.5.1", "10.0.0.2", (1234, 2222), 33, vlan=vlan100),
        icmp_frame(40),
        tcp_frame(other, 5, 20, bad_ip=True),
        tcp_frame(other, 6, 20, options=bytes([1, 1, 1, 0])),
        udp_frame("10.0.5.1", "10.0.0.2", (1234, 2222), 100, fragment=0x2000),
        tcp_frame(conn_b, 0x2000, 12),
        tcp_frame(conn_b, 0x2000, 12, vlan=vlan200),
        udp_frame("10.0.5.1", "10.0.0.2", (1234, 2222), 20, total_length=300),
        icmp_frame(20, bad_ip=True),
        tcp_frame(other, 8, 1000 - 58),
        long_header_frame(60, 12, 40),
        long_header_frame(72, 14, 52, vlan=vlan100),
    ):
        s.frame(fr.with_fcs(frame))

    # port 2: non-IP, match hits and misses, length limits, dribble, rx_er
    s = streams[2]
    s.idle(GAP + 9)
    s.frame(fr.with_fcs(arp_frame()))
    s.frame(fr.with_fcs(arp_frame(destination=STATION)))
    s.frame(fr.with_fcs(ipv6_frame(80)))
    s.frame(fr.with_fcs(fr.ethernet(fr.mac("01:80:c2:00:00:0e"), PEER, 0x88CC,
                                    fr.sized_payload(0, 47, 9))))
    s.frame(fr.with_fcs(udp_frame("10.0.5.2", "224.0.0.251", (5353, 5353), 61,
                                  mac_destination=fr.mac("01:00:5e:00:00:fb"))))
    s.frame(fr.with_fcs(udp_frame("10.0.5.2", "10.0.0.2", (7, 7), 37)), dribble=0xA)
    s.frame(fr.with_fcs(tcp_frame(other, 9, 14)), dribble=0x3)
    s.frame(fr.with_fcs(udp_frame("10.0.5.2", "10.0.0.2", (7, 7), 30)), errors=(40,))
    s.frame(fr.with_fcs(bytes(range(36))))
    s.frame(fr.with_fcs(b"")[:3])
    s.frame(fr.with_fcs(fr.ethernet(STATION, PEER, 0x88B5, bytes(45), pad=False)))
    s.frame(fr.with_fcs(tcp_frame(other, 10, 1518 - 4 - 54)))

    # rx_dv pulses with a bad preamble
    probe = fr.with_fcs(udp_frame("10.0.5.2", "10.0.0.2", (7, 7), 30))
    s.pulse([0x3] + PREAMBLE, probe)
    s.pulse([0xD], probe)
    s.pulse([0x5] * 7)
    s.pulse([0x5] * 6 + [0x7] + PREAMBLE[6:], probe, gap=1)
    s.frame(fr.with_fcs(udp_frame("10.0.5.2", "10.0.0.2", (7, 7), 19)))

    # port 3: FCS errors, giants, maximum tagged frame
    s = streams[3]
    s.idle(GAP + 14)
    s.frame(fr.with_fcs(udp_frame("10.0.6.1", "10.0.0.2", (9, 9), 1522 - 4 - 46, vlan=vlan100,
                                  mac_destination=HOSTS[3])))
    s.frame(fr.with_fcs(fr.ethernet(STATION, PEER, 0x0800, fr.sized_payload(0, 1526 - 14, 4))))
    s.frame(fr.corrupt(fr.with_fcs(udp_frame("10.0.6.1", "10.0.0.2", (9, 9), 22)), 63))
    s.frame(fr.with_fcs(arp_frame(vlan=vlan200)))
    s.frame(fr.corrupt(fr.with_fcs(tcp_frame(other, 11, 100)), 20))
    s.frame(fr.with_fcs(udp_frame("10.0.6.1", "10.0.0.2", (9, 9), 24)), errors=(69,))
    s.frame(fr.with_fcs(bytes(46)), errors=(3,))
    s.frame(fr.corrupt(fr.with_fcs(bytes(range(50))), 53))
    s.frame(fr.with_fcs(udp_frame("10.0.6.1", "10.0.0.2", (9, 9), 18, vlan=vlan200)))
    s.frame(fr.with_fcs(icmp_frame(23, vlan=vlan100, destination=HOSTS[3])))
    s.frame(fr.with_fcs(arp_frame()), dribble=0x5)
    probe = fr.with_fcs(arp_frame(destination=STATION))
    s.pulse([0x5] * 14 + [0xE, 0xD], probe)
    s.pulse([0x0] + PREAMBLE, probe, gap=1)
    s.pulse([0x5, 0x5, 0xD], probe)

    end_ns = max(stream.time_ns for stream in streams) + 2000
    for stream in streams:
        stream.until(end_ns)
    add_connections(setup, streams, preload)
    write_case(root, "mixed", setup, streams, notes=[
        "default program with match entries 0 (disabled), 1 to 4 and 15",
        "port 0: tracked connections A and C (sequence wrap), tagged and untagged, in and out "
        "of order, TCP data offsets 5 to 8 and 15, giant of 1523 bytes",
        "port 1: UDP, ICMP, IPv4 header and L4 checksum errors, options, fragment, "
        "untracked connection B, truncated IPv4, IPv4 headers past the stored bytes",
        "port 2: ARP, IPv6, LLDP, multicast, dribble nibbles, rx_er, runts of 40 and 3 bytes, "
        "1518-byte frame, ignored rx_dv pulses that rise with 0x3 or 0xD, carry 0x7 in the "
        "preamble or have no start delimiter",
        "port 3: 1522-byte tagged frame, giant of 1530 bytes, FCS errors, rx_er, ignored rx_dv "
        "pulses that rise with 0x0 or carry 0xE before the delimiter, two-nibble preamble",
        "random backpressure spans must stay under 20 us",
    ])


# Case: stop_restart
def case_stop_restart(root):
    rng = random.Random(303)
    setup = default_setup()
    streams = [PortStream(port) for port in range(PORTS)]
    tracked = [Connection(f"10.4.{p}.1", "10.0.0.2", 42000 + p, 502) for p in range(PORTS)]
    sequence = [0x30000000 + 0x01000000 * p for p in range(PORTS)]
    preload = {}
    for p, conn in enumerate(tracked):
        index, tag = conn.key()
        preload[index] = connection_entry(tag, sequence[p], queue=4 + p, track=True)

    def next_frame(p, length):
        kind = rng.choice(["tcp", "tcp", "udp", "icmp", "tcp_vlan"])
        if kind == "tcp":
            frame = sized(lambda n: tcp_frame(tracked[p], sequence[p], n), length, 54)
            sequence[p] += length - 54
        elif kind == "tcp_vlan":
            frame = sized(lambda n: tcp_frame(tracked[p], sequence[p], n, vlan=0x0064), length, 58)
            sequence[p] += length - 58
        elif kind == "udp":
            frame = sized(lambda n: udp_frame("10.5.0.1", "10.0.0.2", (6000 + p, 2222), n),
                          length, 42)
        else:
            frame = sized(lambda n: icmp_frame(n + 4), length, 42)
        return fr.with_fcs(frame)

    # phase 1: stream held, port 0 overflows
    streams[0].idle(GAP)
    for _ in range(10):
        streams[0].frame(next_frame(0, 60))
    for p in range(1, PORTS):
        streams[p].until(20000 + 3000 * p)
        for _ in range(3):
            streams[p].frame(next_frame(p, 60))
    release_ns = max(stream.time_ns for stream in streams) + 4000
    hold = math.ceil(release_ns / CORE_NS)

    # phase 2: line rate with three stops a port
    start_ns = release_ns + 8000
    stops = [[] for _ in range(PORTS)]
    for i in range(3):
        for p in range(PORTS):
            stops[p].append((start_ns + 10000 + (4 * i + p) * 24000, rng.randint(100, 1000) * 10))
    end_ns = start_ns + 10000 + 12 * 24000
    pause_done = False
    idle_stop_done = False
    for p, stream in enumerate(streams):
        stream.until(start_ns + 1300 * p)
        while stream.time_ns < end_ns:
            length = rng.randrange(60, 200)
            frame = next_frame(p, length)
            if stops[p] and stream.time_ns + frame_ns(len(frame)) > stops[p][0][0]:
                when, duration = stops[p].pop(0)
                cut = int((when - stream.time_ns) / (2 * RX_NS)) - 8
                cut = min(max(cut, 12), len(frame) - 8)
                stream.frame(frame, cut=cut)
                stream.stop(duration)
                stream.idle(GAP)
            elif p == 2 and not pause_done and stream.time_ns > start_ns + 40000:
                stream.frame(frame, pause=(30, 40))
                pause_done = True
            elif p == 3 and not idle_stop_done and stream.time_ns > start_ns + 60000:
                stream.frame(frame, gap=GAP + 16)
                stream.stop(2000)
                stream.idle(GAP)
                idle_stop_done = True
            else:
                stream.frame(frame)
    assert not any(stops) and pause_done and idle_stop_done

    final_ns = max(stream.time_ns for stream in streams) + 2000
    for stream in streams:
        stream.until(final_ns)
    add_connections(setup, streams, preload, hold)
    write_case(root, "stop_restart", setup, streams, hold, notes=[
        "default program, one tracked TCP connection a port",
        "phase 1: payload stream held, port 0 receives 10 minimum frames (8 kept, 2 overflow "
        "drops), ports 1 to 3 three frames each",
        "phase 2: line rate, every port stopped three times mid-frame for 1 to 10 us, "
        "next frame one gap after the restart",
        "port 2 has one 40 ns pause mid-frame (no loss), port 3 one 2 us stop between frames "
        "(no drop)",
    ])


# Case: overflow
def case_overflow(root):
    rng = random.Random(404)
    setup = default_setup()
    streams = [PortStream(port) for port in range(PORTS)]
    conn = Connection("10.6.0.1", "10.0.0.2", 43000, 502)
    sequence = 0x40000000
    index, tag = conn.key()
    preload = {index: connection_entry(tag, sequence, queue=9, track=True)}

    s = streams[0]
    s.idle(GAP)
    for i in range(24):
        if rng.random() < 0.6:
            frame = tcp_frame(conn, sequence, 6)
            sequence += 6
        else:
            frame = udp_frame("10.6.0.9", "10.0.0.2", (7000 + i, 2222), 18)
        s.frame(fr.with_fcs(frame))
    release_ns = s.time_ns + 3000
    hold = math.ceil(release_ns / CORE_NS)
    for stream in streams:
        stream.until(release_ns + 6000)
    add_connections(setup, streams, preload, hold)
    write_case(root, "overflow", setup, streams, hold, notes=[
        "default program, 24 minimum frames on port 0 at line rate",
        "payload stream held until after the last frame: frames 0 to 7 delivered, "
        "8 to 23 dropped with the status FIFO full",
    ])


# Case: ring_full
def case_ring_full(root):
    setup = default_setup()
    streams = [PortStream(port) for port in range(PORTS)]
    other = Connection("10.7.0.1", "10.0.0.2", 44000, 80)

    s = streams[0]
    s.idle(GAP)
    sizes = [
        ("udp", 64), ("giant", 1530), ("tcp", 1518), ("tcp", 600), ("udp", 450),
        ("udp", 64), ("tcp", 300), ("udp", 64), ("runt", 20), ("runt", 20), ("runt", 10),
    ]
    for i, (kind, length) in enumerate(sizes):
        stored = length - 4
        if kind == "udp":
            frame = sized(lambda n: udp_frame("10.7.0.9", "10.0.0.2", (8000 + i, 2222), n),
                          stored, 42)
        elif kind == "tcp":
            frame = sized(lambda n: tcp_frame(other, 1000 * i, n), stored, 54)
        elif kind == "giant":
            frame = fr.ethernet(STATION, PEER, 0x0800, fr.sized_payload(0, stored - 14, i))
        else:
            frame = bytes(range(stored))
        s.frame(fr.with_fcs(frame))
    for p in range(1, PORTS):
        streams[p].until(30000 + 5000 * p)
        for i in range(3):
            streams[p].frame(fr.with_fcs(udp_frame("10.7.1.9", "10.0.0.2", (8100 + p, 2222),
                                                   18 + 40 * i)))
    release_ns = max(stream.time_ns for stream in streams) + 3000
    hold = math.ceil(release_ns / CORE_NS)

    # after the release
    s.until(release_ns + 16000)
    for i in range(2):
        s.frame(fr.with_fcs(udp_frame("10.7.0.9", "10.0.0.2", (8200 + i, 2222), 18)))
    for stream in streams:
        stream.until(s.time_ns + 2000)
    add_connections(setup, streams, {}, hold)
    write_case(root, "ring_full", setup, streams, hold, notes=[
        "default program, payload stream held while port 0 fills its ring",
        "port 0 under the hold: 64, giant 1530 (380 words), 1518, 600, 450 (ring full), 64, 300, "
        "64 (ring full), 20, 20, 10 (status FIFO full) bytes",
        "then two minimum frames after the release",
    ])


# Case: program
REGION = 32


def random_program(rng, start_pc):
    """Random control words and branches, confined to REGION words from start_pc."""
    words = {}
    for offset in range(REGION):
        mask = rng.getrandbits(8)
        value = rng.getrandbits(8) & (mask if rng.random() < 0.8 else 0xFF)
        shared = offset < 5
        words[(start_pc + offset) & 0xFF] = control_word(
            field_enable=rng.getrandbits(8) if rng.random() < 0.7 else 0,
            conn_request=offset >= 6 and rng.random() < 0.2,
            csum_ip=not shared and rng.random() < 0.08,
            csum_l4=not shared and rng.random() < 0.08,
            rule=(mask, value, rng.randrange(16), rng.randrange(16)) if rng.random() < 0.2 else None,
            pflag=not shared and rng.random() < 0.04,
            class_code=rng.randrange(256) if rng.random() < 0.15 else None,
            queue=rng.randrange(16) if rng.random() < 0.15 else None,
        )

    # branch entries, the last one wrapping the region
    branches = []
    for entry in range(BRANCH_ENTRIES - 1):
        address = (start_pc + rng.randrange(4, REGION)) & 0xFF
        target = (start_pc + rng.randrange(REGION)) & 0xFF
        bits = rng.sample(range(12), rng.randint(1, 3))
        mask = sum(1 << b for b in bits)
        value = sum(1 << b for b in bits if rng.random() < 0.5)
        if entry == 11:
            mask, value = 1 << 13, 1 << 13
        branches.append((address, target, mask, value, entry not in (3, 9)))
    branches.append(((start_pc + REGION - 1) & 0xFF, (start_pc + 6) & 0xFF, 0, 0, True))
    return words, branches


def random_frame(rng, port):
    vlan = rng.choice([None, None, 0x0064, 0x2123])
    kind = rng.choice(["tcp", "tcp", "udp", "udp", "icmp", "arp", "ipv6", "raw"])
    destination = rng.choice([STATION, STATION, fr.BROADCAST, fr.mac("01:00:5e:00:00:01"),
                              HOSTS[port]])
    stored = rng.choice([60, 61, 62, 63, 64, 72, 90, 128, 200, 333])
    tags = dict(vlan=vlan)
    head = 4 if vlan is not None else 0
    options = bytes([1, 1, 1, 0]) if rng.random() < 0.15 else b""
    fragment = 0x2000 if rng.random() < 0.1 else 0
    if kind == "tcp":
        stored = max(stored, 54 + head + len(options))
        conn = Connection(f"10.8.{rng.randrange(3)}.1", "10.0.0.2", 45000 + rng.randrange(3), 502)
        return sized(lambda n: tcp_frame(conn, rng.getrandbits(32), n, destination=destination,
                                         options=options, fragment=fragment, **tags),
                     stored, 54 + head + len(options))
    if kind == "udp":
        return sized(lambda n: udp_frame("10.8.9.1", "10.0.0.2", (9000 + rng.randrange(4), 53), n,
                                         mac_destination=destination, fragment=fragment,
                                         bad_l4=rng.random() < 0.2, **tags),
                     stored, 42 + head)
    if kind == "icmp":
        return sized(lambda n: icmp_frame(n + 4, bad_ip=rng.random() < 0.2, **tags), stored,
                     42 + head)
    if kind == "arp":
        return fr.ethernet(destination, PEER, fr.ETHERTYPE_ARP,
                           fr.arp_request(PEER, bytes(4), bytes(4)) + bytes(stored - 42 - head),
                           vlan)
    if kind == "ipv6":
        return sized(lambda n: ipv6_frame(n), stored, 54)
    return fr.ethernet(destination, PEER, 0x88B5, fr.sized_payload(0, stored - 14 - head, 7), vlan)


def case_program(root, seed=830):
    rng = random.Random(seed)
    start_pc = 256 - REGION // 2
    words, branches = random_program(rng, start_pc)

    setup = Setup()
    for address, word in sorted(words.items()):
        setup.microcode(address, word)
    for f in range(FIELDS):
        offset = rng.randrange(0, 48)
        setup.field(f, offset, rng.randint(1, 4), after_vlan=offset >= 16 and rng.random() < 0.5)
    setup.match(0, destination=fr.BROADCAST, destination_mask=bytes([0xFF] * 6),
                ethertype=fr.ETHERTYPE_IPV4, ethertype_mask=0xFFFF)
    setup.match(2, vlan=0x123, vlan_mask=0xFFF)
    setup.match(5, destination=STATION, destination_mask=bytes([0xFF] * 6))
    setup.match(9, ethertype=0x0800, ethertype_mask=0xFF00, enable=False)
    for entry, (address, target, mask, value, enable) in enumerate(branches):
        setup.branch(entry, address, target, mask, value, enable)
    setup.run(start_pc)

    streams = [PortStream(port) for port in range(PORTS)]
    for p, stream in enumerate(streams):
        stream.idle(GAP + 7 * p)
        for _ in range(16):
            stream.frame(fr.with_fcs(random_frame(rng, p)))
    end_ns = max(stream.time_ns for stream in streams) + 2000
    for stream in streams:
        stream.until(end_ns)

    # Preload entries for most tuples that the frames look up. An entry is tracked
    # only when one port uses it and field 3 is final at the lookup word, so the
    # result does not depend on the order between ports.
    probe = Setup()
    probe.ucode, probe.tables, probe.control = setup.ucode, setup.tables, setup.control
    result = model.run(probe.writes(), [parse(stream) for stream in streams], strict=False)
    by_key = {}
    for lookup in result.lookups:
        by_key.setdefault((lookup.index, lookup.tag), []).append(lookup)
    preload = {}
    for (index, tag), lookups in sorted(by_key.items()):
        if index in preload or rng.random() < 0.2:
            continue
        ports = {lookup.frame.port for lookup in lookups}
        stable = all(lookup.stable for lookup in lookups)
        track = len(ports) == 1 and stable and rng.random() < 0.7
        expected = rng.choice(lookups).fields[3] if rng.random() < 0.7 else rng.getrandbits(32)
        preload[index] = connection_entry(tag, expected, queue=rng.randrange(16), track=track)
    add_connections(setup, streams, preload)
    write_case(root, "program", setup, streams, notes=[
        f"random microcode and branch table in {REGION} words from START_PC {start_pc} "
        "(wraps at 255), random fields",
        "16 random frames a port, lookups on random words, preloaded entries for most tuples",
    ])


CASES = {
    "regs": case_regs,
    "workload": case_workload,
    "mixed": case_mixed,
    "stop_restart": case_stop_restart,
    "overflow": case_overflow,
    "ring_full": case_ring_full,
    "program": case_program,
}


def main():
    parser = argparse.ArgumentParser(description="Generate the Naos-PPE test cases.")
    parser.add_argument("--out", default=HERE, help="folder that receives the case folders")
    parser.add_argument("cases", nargs="*", help="cases to generate (default all)")
    arguments = parser.parse_args()
    for name in arguments.cases or CASES:
        CASES[name](arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
