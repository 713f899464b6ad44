# Ethernet frame builders

import struct
import zlib

BROADCAST = bytes([0xFF] * 6)
ETHERTYPE_VLAN = 0x8100
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
ETHERTYPE_IPV6 = 0x86DD
PROTO_ICMP = 1
PROTO_TCP = 6
PROTO_UDP = 17
MIN_STORED_BYTES = 60


def mac(text):
    return bytes(int(part, 16) for part in text.split(":"))


def ipv4_address(text):
    return bytes(int(part) for part in text.split("."))


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return ~ones_sum(data) & 0xFFFF


def fcs(frame):
    return zlib.crc32(frame).to_bytes(4, "little")


def with_fcs(frame):
    return frame + fcs(frame)


def ethernet(destination, source, ethertype, payload, vlan=None, pad=True):
    header = destination + source
    if vlan is not None:
        header += struct.pack(">HH", ETHERTYPE_VLAN, vlan)
    frame = header + struct.pack(">H", ethertype) + payload
    if pad and len(frame) < MIN_STORED_BYTES:
        frame += bytes(MIN_STORED_BYTES - len(frame))
    return frame


def ipv4(source, destination, protocol, payload, ident=0, fragment=0,
         ttl=64, options=b"", tos=0, total_length=None):
    ihl = 5 + len(options) // 4
    length = total_length if total_length is not None else ihl * 4 + len(payload)
    header = struct.pack(">BBHHHBBH4s4s", 0x40 | ihl, tos, length, ident, fragment,
                         ttl, protocol, 0, source, destination) + options
    header = header[:10] + struct.pack(">H", checksum(header)) + header[12:]
    return header + payload


def pseudo_header(source, destination, protocol, length):
    return source + destination + struct.pack(">BBH", 0, protocol, length)


def tcp(source, destination, source_port, destination_port, sequence, payload,
        acknowledge=0, flags=0x18, window=8192, options=b""):
    offset = 5 + len(options) // 4
    segment = struct.pack(">HHIIBBHHH", source_port, destination_port, sequence,
                          acknowledge, offset << 4, flags, window, 0, 0) + options + payload
    total = checksum(pseudo_header(source, destination, PROTO_TCP, len(segment)) + segment)
    return segment[:16] + struct.pack(">H", total) + segment[18:]


def udp(source, destination, source_port, destination_port, payload, zero_checksum=False):
    datagram = struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0) + payload
    if zero_checksum:
        return datagram
    total = checksum(pseudo_header(source, destination, PROTO_UDP, len(datagram)) + datagram)
    if total == 0:
        total = 0xFFFF
    return datagram[:6] + struct.pack(">H", total) + datagram[8:]


def arp_request(sender_mac, sender_ip, target_ip):
    return struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, 1, sender_mac, sender_ip,
                       bytes(6), target_ip)


def ipv6(source, destination, next_header, payload, hop_limit=64):
    return struct.pack(">IHBB16s16s", 0x60000000, len(payload), next_header, hop_limit,
                       source, destination) + payload


def corrupt(frame, offset, mask=0x01):
    data = bytearray(frame)
    data[offset] ^= mask
    return bytes(data)


def sized_payload(header_bytes, stored_bytes, seed):
    count = max(0, stored_bytes - header_bytes)
    return bytes((seed * 37 + i * 11) & 0xFF for i in range(count))
