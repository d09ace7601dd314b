#!/usr/bin/env python3
# ============================================================================
# rkb_model.py -- transaction-level reference model of Sepiolite-RKB
# ============================================================================

import collections
import enum
import sys
from typing import NamedTuple, Optional


# ----------------------------------------------------------------------------
# AES block cipher (FIPS 197)
# ----------------------------------------------------------------------------

def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _multiply_byte(first, second):
    product = 0
    while second:
        if second & 1:
            product ^= first
        first = _xtime(first)
        second >>= 1
    return product


def _make_sbox():
    # multiplicative inverse, then the affine map of FIPS 197 section 5.1.1
    inverse = [0] * 256
    for value in range(1, 256):
        for candidate in range(1, 256):
            if _multiply_byte(value, candidate) == 1:
                inverse[value] = candidate
                break

    sbox = []
    for value in range(256):
        source = inverse[value]
        result = 0x63
        for shift in range(5):
            result ^= ((source << shift) | (source >> (8 - shift))) & 0xFF
        sbox.append(result)
    return sbox


SBOX = _make_sbox()


def expand_key(key):
    # FIPS 197 section 5.2
    key_words = len(key) // 4
    rounds = key_words + 6
    words = [list(key[4 * i:4 * i + 4]) for i in range(key_words)]
    round_constant = 1

    for i in range(key_words, 4 * (rounds + 1)):
        temp = list(words[i - 1])
        if i % key_words == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[byte] for byte in temp]
            temp[0] ^= round_constant
            round_constant = _xtime(round_constant)
        elif key_words > 6 and i % key_words == 4:
            temp = [SBOX[byte] for byte in temp]
        words.append([a ^ b for a, b in zip(words[i - key_words], temp)])

    round_keys = []
    for round_index in range(rounds + 1):
        round_keys.append(bytes(sum(words[4 * round_index:4 * round_index + 4], [])))
    return round_keys


def _shift_rows(state):
    # byte r + 4c is row r of column c
    return [state[row + 4 * ((column + row) % 4)] for column in range(4) for row in range(4)]


def _mix_columns(state):
    result = []
    for column in range(4):
        a0, a1, a2, a3 = state[4 * column:4 * column + 4]
        result.append(_xtime(a0) ^ _xtime(a1) ^ a1 ^ a2 ^ a3)
        result.append(a0 ^ _xtime(a1) ^ _xtime(a2) ^ a2 ^ a3)
        result.append(a0 ^ a1 ^ _xtime(a2) ^ _xtime(a3) ^ a3)
        result.append(_xtime(a0) ^ a0 ^ a1 ^ a2 ^ _xtime(a3))
    return result


class AesCipher:
    def __init__(self, key):
        if len(key) not in (16, 32):
            raise ValueError("AES key must be 16 or 32 bytes")
        self.round_keys = expand_key(bytes(key))

    def encrypt(self, block):
        # FIPS 197 section 5.1
        state = [a ^ b for a, b in zip(block, self.round_keys[0])]
        last_round = len(self.round_keys) - 1

        for round_index in range(1, last_round + 1):
            state = [SBOX[byte] for byte in state]
            state = _shift_rows(state)
            if round_index != last_round:
                state = _mix_columns(state)
            state = [a ^ b for a, b in zip(state, self.round_keys[round_index])]
        return bytes(state)


def xor_bytes(first, second):
    return bytes(a ^ b for a, b in zip(first, second))


# ----------------------------------------------------------------------------
# GCM (NIST SP 800-38D), 96-bit IV only
# ----------------------------------------------------------------------------

GCM_REDUCTION = 0xE1 << 120


def gf128_multiply(x, y):
    # SP 800-38D section 6.3, bit 0 is the most significant bit
    product = 0
    value = y
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= value
        if value & 1:
            value = (value >> 1) ^ GCM_REDUCTION
        else:
            value >>= 1
    return product


def ghash(hash_subkey, data):
    # SP 800-38D section 6.4, data a whole number of blocks
    subkey = int.from_bytes(hash_subkey, "big")
    accumulator = 0
    for offset in range(0, len(data), 16):
        block = int.from_bytes(data[offset:offset + 16], "big")
        accumulator = gf128_multiply(accumulator ^ block, subkey)
    return accumulator.to_bytes(16, "big")


def increment_counter(counter_block):
    # inc32 of SP 800-38D section 6.2
    low = (int.from_bytes(counter_block[12:], "big") + 1) & 0xFFFF_FFFF
    return counter_block[:12] + low.to_bytes(4, "big")


def gctr(cipher, initial_counter_block, data):
    # SP 800-38D section 6.5, last block may be partial
    output = bytearray()
    counter_block = initial_counter_block
    for offset in range(0, len(data), 16):
        keystream = cipher.encrypt(counter_block)
        output += xor_bytes(data[offset:offset + 16], keystream)
        counter_block = increment_counter(counter_block)
    return bytes(output)


def _pad_to_block(data):
    return data + bytes(-len(data) % 16)


def gcm_tag(cipher, iv, aad, ciphertext):
    # SP 800-38D section 7.1 steps 1, 2, 5 and 6
    hash_subkey = cipher.encrypt(bytes(16))
    pre_counter_block = iv + (1).to_bytes(4, "big")
    lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    hashed = ghash(hash_subkey, _pad_to_block(aad) + _pad_to_block(ciphertext) + lengths)
    return gctr(cipher, pre_counter_block, hashed)


def gcm_encrypt(cipher, iv, aad, plaintext):
    pre_counter_block = iv + (1).to_bytes(4, "big")
    ciphertext = gctr(cipher, increment_counter(pre_counter_block), plaintext)
    return ciphertext, gcm_tag(cipher, iv, aad, ciphertext)


def gcm_decrypt(cipher, iv, aad, ciphertext, tag):
    # SP 800-38D section 7.2; the plaintext is returned even on a failed tag
    # because the block computes it before the decision and holds it
    pre_counter_block = iv + (1).to_bytes(4, "big")
    plaintext = gctr(cipher, increment_counter(pre_counter_block), ciphertext)
    return plaintext, gcm_tag(cipher, iv, aad, ciphertext) == tag


# ----------------------------------------------------------------------------
# XTS-AES (IEEE Std 1619-2007), whole blocks only
# ----------------------------------------------------------------------------

def xts_multiply_alpha(tweak):
    # IEEE Std 1619 section 5.2, byte 0 least significant
    value = int.from_bytes(tweak, "little") << 1
    if value >> 128:
        value ^= (1 << 128) | 0x87
    return value.to_bytes(16, "little")


def xts_encrypt(data_cipher, tweak_cipher, sequence_number, plaintext):
    # IEEE Std 1619 sections 5.3.1 and 5.3.2
    tweak = tweak_cipher.encrypt(sequence_number.to_bytes(16, "little"))
    output = bytearray()
    for offset in range(0, len(plaintext), 16):
        whitened = xor_bytes(plaintext[offset:offset + 16], tweak)
        output += xor_bytes(data_cipher.encrypt(whitened), tweak)
        tweak = xts_multiply_alpha(tweak)
    return bytes(output)


# ----------------------------------------------------------------------------
# Port formats
# ----------------------------------------------------------------------------

BEAT_BYTES = 32
LINE_BYTES = 64
PAGE_BYTES = 4096
LINE_ADDRESS_MASK = (1 << 46) - 1


class Reason(enum.IntEnum):
    MALFORMED = 1
    NO_KEY = 2
    INSECURE = 3
    STALE_COUNT = 4
    TAG_FAIL = 5
    UNMAPPED = 6
    TC_MISS = 7
    NOT_OWNED = 8
    OWNER_MISMATCH = 9
    NO_DOMAIN_KEY = 10


class Register:
    ID = 0x000
    STATUS = 0x004
    IRQ_STATUS = 0x008
    IRQ_ENABLE = 0x00C
    STREAM_INSECURE = 0x010
    STREAM_ENABLE = 0x014
    KEY_VALID = 0x018
    KEY_DATA = 0x020
    KEY_CMD = 0x040
    TC_INDEX = 0x050
    TC_CMD = 0x054
    TC_DATA = 0x060
    LOG_STATUS = 0x080
    LOG_ENTRY0 = 0x084
    LOG_ENTRY1 = 0x088
    LOG_ENTRY2 = 0x08C
    LOG_POP = 0x090
    CNT_REASON = 0x100
    CNT_COMMIT = 0x140
    CNT_LINES = 0x144
    CNT_SLOT_WAIT = 0x14C
    RMAP = 0x200


ID_VALUE = 0x524B_0001
STATUS_READY = 0x1
IRQ_DISCARD = 0x1
IRQ_LOG_OVERFLOW = 0x2
IRQ_KEY_DONE = 0x4
KEY_KIND_DOMAIN = 0x10
TC_CMD_WRITE = 0x1
TC_CMD_READ = 0x2
RMAP_VALID = 1 << 31
RMAP_FIELDS = RMAP_VALID | (0xF << 16) | 0xFFFF
LOG_DEPTH = 16
REQUESTER_MAP_ENTRIES = 32
TABLE_CACHE_SETS = 256
WORD_MASK = 0xFFFF_FFFF


class Beat(NamedTuple):
    sop: int
    eop: int
    data: bytes


class MeshBeat(NamedTuple):
    address: int
    last: int
    data: bytes
    parity: int


class LogEntry(NamedTuple):
    reason: int
    stream: int
    key_set_bit: int
    requester: int
    line_address: int

    def words(self):
        entry0 = self.reason | (self.stream << 4) | (self.key_set_bit << 7) | (self.requester << 8)
        entry1 = self.line_address & WORD_MASK
        entry2 = self.line_address >> 32
        return entry0, entry1, entry2


class TlpResult(NamedTuple):
    commit: bool
    reason: int
    log_entry: Optional[LogEntry]
    mesh_beats: list


class Header(NamedTuple):
    fmt_type: int
    length: int
    requester: int
    byte_enables: int
    address: int
    count: int
    stream: int
    key_set_bit: int

    @property
    def key_set(self):
        return 2 * self.stream + self.key_set_bit

    @property
    def payload_beats(self):
        if self.length in (16, 32, 48, 64):
            return self.length // 8
        return 0

    def malformed(self):
        return (self.fmt_type != 0x60
                or self.payload_beats == 0
                or self.byte_enables != 0xFF
                or self.address & 0x3F != 0
                or self.address >> 52 != 0
                or (self.address & 0xFFF) + 4 * self.length > PAGE_BYTES)


def parse_header(data):
    # 16-byte TLP header, then count and IDE prefix
    address_field = int.from_bytes(data[8:16], "big")
    return Header(
        fmt_type=data[0],
        length=((data[2] & 0x3) << 8) | data[3],
        requester=(data[4] << 8) | data[5],
        byte_enables=data[7],
        address=address_field & ~0x3,
        count=int.from_bytes(data[16:24], "little"),
        stream=data[24] & 0x7,
        key_set_bit=(data[24] >> 3) & 0x1,
    )


def byte_parity(data):
    parity = 0
    for index, byte in enumerate(data):
        parity |= (bin(byte).count("1") & 1) << index
    return parity


def bus_value(data):
    # byte i on bits [8i+7:8i]
    return int.from_bytes(data, "little")


def gcm_iv(stream, count):
    return ((stream << 64) | count).to_bytes(12, "big")


def make_header(length, requester, address, fmt_type=0x60, byte_enables=0xFF, tag=0):
    header = bytearray(16)
    header[0] = fmt_type
    header[2] = (length >> 8) & 0x3
    header[3] = length & 0xFF
    header[4:6] = requester.to_bytes(2, "big")
    header[6] = tag
    header[7] = byte_enables
    header[8:16] = address.to_bytes(8, "big")
    return bytes(header)


def make_tlp(gcm_key, header, stream, key_set_bit, count, plaintext, tag_error=False):
    cipher = AesCipher(gcm_key)
    ciphertext, tag = gcm_encrypt(cipher, gcm_iv(stream, count), header, plaintext)
    if tag_error:
        tag = bytes([tag[0] ^ 0x01]) + tag[1:]

    prefix = bytes([(key_set_bit << 3) | stream]) + bytes(7)
    beats = [Beat(1, 0, header + count.to_bytes(8, "little") + prefix)]
    for offset in range(0, len(ciphertext), BEAT_BYTES):
        beats.append(Beat(0, 0, ciphertext[offset:offset + BEAT_BYTES]))
    beats.append(Beat(0, 1, tag + bytes(16)))
    return beats


def table_entry(address, page_owners):
    # page_owners maps page (address[14:12]) to owner domain
    entry = 1 | (((address >> 23) & ((1 << 29) - 1)) << 1)
    for page, domain in page_owners.items():
        entry |= 1 << (30 + 5 * page)
        entry |= domain << (31 + 5 * page)
    return (address >> 15) & 0xFF, entry


# ----------------------------------------------------------------------------
# Bridge model
# ----------------------------------------------------------------------------

class RekeyingBridge:
    """Transaction-level view of the block, one decision per TLP in acceptance order.

    A key load completes at once, so configuration written between two TLPs
    applies to the later one. Mesh credits and timing are not modelled.
    """

    def __init__(self):
        self.gcm_ciphers = [None] * 16
        self.domain_ciphers = [None] * 16
        self.last_count = [0] * 16
        self.insecure = [False] * 8
        self.requester_map = [0] * REQUESTER_MAP_ENTRIES
        self.table_cache = [0] * TABLE_CACHE_SETS

        self.key_data = [0] * 8
        self.table_index = 0
        self.table_data = [0] * 4
        self.irq_status = 0
        self.irq_enable = 0

        self.log = collections.deque()
        self.log_overflow = False
        self.reason_counts = [0] * (len(Reason) + 1)
        self.commit_count = 0
        self.line_count = 0

        self.open_header = None
        self.open_payload = []
        self.dropping = False

    # register port

    def write_register(self, offset, value):
        value &= WORD_MASK
        if offset == Register.IRQ_STATUS:
            self.irq_status &= ~value
        elif offset == Register.IRQ_ENABLE:
            self.irq_enable = value & 0x7
        elif offset == Register.STREAM_ENABLE:
            for stream in range(8):
                if (value >> stream) & 1:
                    self.insecure[stream] = False
        elif Register.KEY_DATA <= offset < Register.KEY_DATA + 32 and offset % 4 == 0:
            self.key_data[(offset - Register.KEY_DATA) // 4] = value
        elif offset == Register.KEY_CMD:
            self._load_key(value & KEY_KIND_DOMAIN, value & 0xF)
        elif offset == Register.TC_INDEX:
            self.table_index = value & 0xFF
        elif offset == Register.TC_CMD:
            self._table_command(value)
        elif Register.TC_DATA <= offset < Register.TC_DATA + 16 and offset % 4 == 0:
            self.table_data[(offset - Register.TC_DATA) // 4] = value
        elif offset == Register.LOG_POP:
            if self.log:
                self.log.popleft()
            self.log_overflow = False
        elif Register.RMAP <= offset < Register.RMAP + 4 * REQUESTER_MAP_ENTRIES and offset % 4 == 0:
            self.requester_map[(offset - Register.RMAP) // 4] = value & RMAP_FIELDS

    def read_register(self, offset):
        oldest = self.log[0].words() if self.log else (0, 0, 0)
        if offset == Register.ID:
            return ID_VALUE
        if offset == Register.STATUS:
            return STATUS_READY
        if offset == Register.IRQ_STATUS:
            return self.irq_status
        if offset == Register.IRQ_ENABLE:
            return self.irq_enable
        if offset == Register.STREAM_INSECURE:
            return sum(int(flag) << stream for stream, flag in enumerate(self.insecure))
        if offset == Register.KEY_VALID:
            gcm_valid = sum(int(c is not None) << i for i, c in enumerate(self.gcm_ciphers))
            domain_valid = sum(int(c is not None) << i for i, c in enumerate(self.domain_ciphers))
            return gcm_valid | (domain_valid << 16)
        if offset == Register.TC_INDEX:
            return self.table_index
        if Register.TC_DATA <= offset < Register.TC_DATA + 16 and offset % 4 == 0:
            return self.table_data[(offset - Register.TC_DATA) // 4]
        if offset == Register.LOG_STATUS:
            return len(self.log) | (int(self.log_overflow) << 8)
        if offset == Register.LOG_ENTRY0:
            return oldest[0]
        if offset == Register.LOG_ENTRY1:
            return oldest[1]
        if offset == Register.LOG_ENTRY2:
            return oldest[2]
        if Register.CNT_REASON + 4 <= offset <= Register.CNT_REASON + 4 * len(Reason) and offset % 4 == 0:
            return self.reason_counts[(offset - Register.CNT_REASON) // 4]
        if offset == Register.CNT_COMMIT:
            return self.commit_count
        if offset == Register.CNT_LINES:
            return self.line_count
        if offset == Register.CNT_SLOT_WAIT:
            return 0
        if Register.RMAP <= offset < Register.RMAP + 4 * REQUESTER_MAP_ENTRIES and offset % 4 == 0:
            return self.requester_map[(offset - Register.RMAP) // 4]
        return 0

    @property
    def interrupt(self):
        return (self.irq_status & self.irq_enable) != 0

    def _load_key(self, kind, index):
        # KEY_DATA word 7 holds the first key bytes
        material = sum(word << (32 * i) for i, word in enumerate(self.key_data)).to_bytes(32, "big")
        if kind == KEY_KIND_DOMAIN:
            self.domain_ciphers[index] = (AesCipher(material[:16]), AesCipher(material[16:]))
        else:
            self.gcm_ciphers[index] = AesCipher(material)
            self.last_count[index] = 0
        self.irq_status |= IRQ_KEY_DONE

    def _table_command(self, value):
        if value & TC_CMD_WRITE:
            entry = sum(word << (32 * i) for i, word in enumerate(self.table_data))
            self.table_cache[self.table_index] = entry
        if value & TC_CMD_READ:
            entry = self.table_cache[self.table_index]
            self.table_data = [(entry >> (32 * i)) & WORD_MASK for i in range(4)]

    # configuration by register writes

    def load_gcm_key(self, key_set, key):
        self._write_key_data(int.from_bytes(key, "big"))
        self.write_register(Register.KEY_CMD, key_set)

    def load_domain_key(self, domain, data_key, tweak_key):
        self._write_key_data(int.from_bytes(data_key + tweak_key, "big"))
        self.write_register(Register.KEY_CMD, KEY_KIND_DOMAIN | domain)

    def _write_key_data(self, material):
        for word in range(8):
            self.write_register(Register.KEY_DATA + 4 * word, (material >> (32 * word)) & WORD_MASK)

    def map_requester(self, entry, requester, domain, valid=True):
        value = (RMAP_VALID if valid else 0) | (domain << 16) | requester
        self.write_register(Register.RMAP + 4 * entry, value)

    def write_table_entry(self, set_index, entry):
        self.write_register(Register.TC_INDEX, set_index)
        for word in range(4):
            self.write_register(Register.TC_DATA + 4 * word, (entry >> (32 * word)) & WORD_MASK)
        self.write_register(Register.TC_CMD, TC_CMD_WRITE)

    def enable_streams(self, stream_mask):
        self.write_register(Register.STREAM_ENABLE, stream_mask)

    # west port

    def push_beat(self, beat):
        """Takes one accepted beat; returns the TlpResult it completes, or None."""
        if self.dropping:
            if beat.eop:
                self.dropping = False
            return None

        if self.open_header is None:
            if not beat.sop:
                return None
            self.open_header = beat.data
            self.open_payload = []
            if beat.eop:
                return self._close(beat.data, framing_error=True)
            return None

        # sop inside an open TLP is an ordinary beat
        payload_beats = parse_header(self.open_header).payload_beats
        if len(self.open_payload) == payload_beats:
            if not beat.eop:
                self.dropping = True
            return self._close(beat.data, framing_error=not beat.eop)
        if beat.eop:
            return self._close(beat.data, framing_error=True)
        self.open_payload.append(beat.data)
        return None

    def run_beats(self, beats):
        results = []
        for beat in beats:
            result = self.push_beat(beat)
            if result is not None:
                results.append(result)
        return results

    def _close(self, mac_data, framing_error):
        # missing payload beats enter the crossing buffer as zeros
        header = parse_header(self.open_header)
        payload = b"".join(self.open_payload)
        payload += bytes(BEAT_BYTES * header.payload_beats - len(payload))
        aad = self.open_header[:16]
        self.open_header = None
        self.open_payload = []
        return self._decide(header, aad, payload, mac_data[:16], framing_error)

    # decision

    def _lookup_domain(self, requester):
        for value in self.requester_map:
            if value & RMAP_VALID and value & 0xFFFF == requester:
                return (value >> 16) & 0xF
        return None

    def _ownership_reason(self, header):
        domain = self._lookup_domain(header.requester)
        if domain is None:
            return Reason.UNMAPPED, None

        entry = self.table_cache[(header.address >> 15) & 0xFF]
        tag = (entry >> 1) & ((1 << 29) - 1)
        if not entry & 1 or tag != (header.address >> 23) & ((1 << 29) - 1):
            return Reason.TC_MISS, None

        page = (header.address >> 12) & 0x7
        if not (entry >> (30 + 5 * page)) & 1:
            return Reason.NOT_OWNED, None
        if (entry >> (31 + 5 * page)) & 0xF != domain:
            return Reason.OWNER_MISMATCH, None
        if self.domain_ciphers[domain] is None:
            return Reason.NO_DOMAIN_KEY, None
        return None, domain

    def _decide(self, header, aad, payload, tag, framing_error):
        cipher = self.gcm_ciphers[header.key_set]
        iv = gcm_iv(header.stream, header.count)
        reason = None

        if header.malformed() or framing_error:
            reason = Reason.MALFORMED
        elif cipher is None:
            reason = Reason.NO_KEY
        elif self.insecure[header.stream]:
            reason = Reason.INSECURE
        elif header.count <= self.last_count[header.key_set]:
            reason = Reason.STALE_COUNT
        elif gcm_tag(cipher, iv, aad, payload) != tag:
            reason = Reason.TAG_FAIL
            self.insecure[header.stream] = True
        else:
            reason, domain = self._ownership_reason(header)

        if reason is not None:
            return self._discard(header, reason)

        plaintext, _ = gcm_decrypt(cipher, iv, aad, payload, tag)
        self.last_count[header.key_set] = header.count
        self.commit_count = (self.commit_count + 1) & WORD_MASK
        return TlpResult(True, 0, None, self._encrypt_lines(header.address, domain, plaintext))

    def _discard(self, header, reason):
        entry = LogEntry(int(reason), header.stream, header.key_set_bit, header.requester,
                         (header.address >> 6) & LINE_ADDRESS_MASK)
        if len(self.log) < LOG_DEPTH:
            self.log.append(entry)
            self.irq_status |= IRQ_DISCARD
        else:
            self.log_overflow = True
            self.irq_status |= IRQ_LOG_OVERFLOW
        self.reason_counts[reason] = (self.reason_counts[reason] + 1) & WORD_MASK
        return TlpResult(False, int(reason), entry, [])

    def _encrypt_lines(self, address, domain, plaintext):
        data_cipher, tweak_cipher = self.domain_ciphers[domain]
        mesh_beats = []
        for line in range(len(plaintext) // LINE_BYTES):
            line_address = (address >> 6) + line
            line_plaintext = plaintext[LINE_BYTES * line:LINE_BYTES * (line + 1)]
            ciphertext = xts_encrypt(data_cipher, tweak_cipher, line_address, line_plaintext)
            for last in (0, 1):
                data = ciphertext[BEAT_BYTES * last:BEAT_BYTES * (last + 1)]
                mesh_beats.append(MeshBeat(line_address, last, data, byte_parity(data)))
            self.line_count = (self.line_count + 1) & WORD_MASK
        return mesh_beats


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

class _Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition):
        if condition:
            self.passed += 1
            print(f"pass  {name}")
        else:
            self.failed += 1
            print(f"FAIL  {name}")


def _check_known_answers(checker):
    hex_bytes = bytes.fromhex

    # FIPS 197, Appendix C.1 (AES-128) and C.3 (AES-256)
    plaintext = hex_bytes("00112233445566778899aabbccddeeff")
    cipher = AesCipher(hex_bytes("000102030405060708090a0b0c0d0e0f"))
    checker.check("FIPS 197 C.1 AES-128",
                  cipher.encrypt(plaintext) == hex_bytes("69c4e0d86a7b0430d8cdb78070b4c55a"))
    cipher = AesCipher(hex_bytes("000102030405060708090a0b0c0d0e0f"
                                 "101112131415161718191a1b1c1d1e1f"))
    checker.check("FIPS 197 C.3 AES-256",
                  cipher.encrypt(plaintext) == hex_bytes("8ea2b7ca516745bfeafc49904b496089"))

    # The Galois/Counter Mode of Operation (McGrew and Viega), Appendix B,
    # test cases 13 to 16 (256-bit key, 96-bit IV)
    zero_key = bytes(32)
    key = hex_bytes("feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308")
    iv = hex_bytes("cafebabefacedbaddecaf888")
    plaintext = hex_bytes("d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
                          "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
    ciphertext = hex_bytes("522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
                           "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad")
    aad = hex_bytes("feedfacedeadbeeffeedfacedeadbeefabaddad2")
    gcm_cases = [
        ("GCM test case 13", zero_key, bytes(12), b"", b"", b"",
         "530f8afbc74536b9a963b4f1c4cb738b"),
        ("GCM test case 14", zero_key, bytes(12), b"", bytes(16),
         hex_bytes("cea7403d4d606b6e074ec5d3baf39d18"), "d0d1c8a799996bf0265b98b5d48ab919"),
        ("GCM test case 15", key, iv, b"", plaintext, ciphertext,
         "b094dac5d93471bdec1a502270e3cc6c"),
        ("GCM test case 16", key, iv, aad, plaintext[:60], ciphertext[:60],
         "76fc6ece0f4e1768cddf8853bb2d551b"),
    ]
    for name, case_key, case_iv, case_aad, case_plaintext, case_ciphertext, case_tag in gcm_cases:
        cipher = AesCipher(case_key)
        decrypted, tag_ok = gcm_decrypt(cipher, case_iv, case_aad, case_ciphertext, hex_bytes(case_tag))
        checker.check(f"{name} decryption and tag", decrypted == case_plaintext and tag_ok)
        wrong_tag = bytes(16)
        _, tag_ok = gcm_decrypt(cipher, case_iv, case_aad, case_ciphertext, wrong_tag)
        checker.check(f"{name} wrong tag rejected", not tag_ok)

    # IEEE Std 1619-2007, Annex B, XTS-AES-128 vectors 1, 2 and the first
    # 64 bytes of vector 4
    vector_four_plaintext = bytes(range(64))
    xts_cases = [
        ("XTS vector 1", bytes(16), bytes(16), 0, bytes(32),
         "917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e"),
        ("XTS vector 2", bytes([0x11] * 16), bytes([0x22] * 16), 0x3333333333, bytes([0x44] * 32),
         "c454185e6a16936e39334038acef838bfb186fff7480adc4289382ecd6d394f0"),
        ("XTS vector 4 first line", hex_bytes("27182818284590452353602874713526"),
         hex_bytes("31415926535897932384626433832795"), 0, vector_four_plaintext,
         "27a7479befa1d476489f308cd4cfa6e2a96e4bbe3208ff25287dd3819616e89c"
         "c78cf7f5e543445f8333d8fa7f56000005279fa5d8b5e4ad40e736ddb4d35412"),
    ]
    for name, data_key, tweak_key, sequence_number, case_plaintext, case_ciphertext in xts_cases:
        result = xts_encrypt(AesCipher(data_key), AesCipher(tweak_key), sequence_number, case_plaintext)
        checker.check(name, result == hex_bytes(case_ciphertext))


# test configuration: requester 0x0a10 in domain 6 owns page 3 of its entry
SELFTEST_GCM_KEY = bytes(range(0x40, 0x60))
SELFTEST_DATA_KEY = bytes(range(0x80, 0x90))
SELFTEST_TWEAK_KEY = bytes(range(0x90, 0xA0))
SELFTEST_REQUESTER = 0x0A10
SELFTEST_DOMAIN = 6
SELFTEST_ADDRESS = 0x9_8765_4321_3F00
SELFTEST_STREAM = 5
SELFTEST_KEY_SET_BIT = 1


def _configured_bridge():
    bridge = RekeyingBridge()
    bridge.load_gcm_key(2 * SELFTEST_STREAM + SELFTEST_KEY_SET_BIT, SELFTEST_GCM_KEY)
    bridge.load_domain_key(SELFTEST_DOMAIN, SELFTEST_DATA_KEY, SELFTEST_TWEAK_KEY)
    bridge.map_requester(0, SELFTEST_REQUESTER, SELFTEST_DOMAIN)
    bridge.write_table_entry(*table_entry(SELFTEST_ADDRESS, {3: SELFTEST_DOMAIN, 4: SELFTEST_DOMAIN}))
    return bridge


def _selftest_tlp(count, size=256, address=SELFTEST_ADDRESS, requester=SELFTEST_REQUESTER,
                  stream=SELFTEST_STREAM, tag_error=False, **header_fields):
    plaintext = bytes((7 * i + count) & 0xFF for i in range(size))
    header = make_header(size // 4, requester, address, **header_fields)
    beats = make_tlp(SELFTEST_GCM_KEY, header, stream, SELFTEST_KEY_SET_BIT, count, plaintext, tag_error)
    return beats, plaintext


def _single_result(bridge, beats):
    results = bridge.run_beats(beats)
    return results[0] if len(results) == 1 else None


def _discarded(result, reason):
    return (result is not None
            and not result.commit
            and result.reason == reason
            and result.mesh_beats == [])


def _check_bridge(checker):
    # committed 256-byte TLP
    bridge = _configured_bridge()
    beats, plaintext = _selftest_tlp(count=0x0123_4567_89AB_CDEF)
    result = _single_result(bridge, beats)
    data_cipher = AesCipher(SELFTEST_DATA_KEY)
    tweak_cipher = AesCipher(SELFTEST_TWEAK_KEY)
    expected = []
    for line in range(4):
        line_address = (SELFTEST_ADDRESS >> 6) + line
        ciphertext = xts_encrypt(data_cipher, tweak_cipher, line_address, plaintext[64 * line:64 * line + 64])
        expected.append(MeshBeat(line_address, 0, ciphertext[:32], byte_parity(ciphertext[:32])))
        expected.append(MeshBeat(line_address, 1, ciphertext[32:], byte_parity(ciphertext[32:])))
    checker.check("256-byte TLP commits as four lines",
                  result is not None and result.commit and result.mesh_beats == expected)
    checker.check("parity bit is the XOR of its byte",
                  byte_parity(bytes([0x01, 0x03, 0x07, 0x00])) == 0b0101)

    # replay of the same count
    result = _single_result(bridge, beats)
    checker.check("replayed count is STALE_COUNT without mesh write",
                  _discarded(result, Reason.STALE_COUNT))

    # 64-byte TLP in the next page
    beats, _ = _selftest_tlp(count=0x0123_4567_89AB_CDF0, size=64, address=SELFTEST_ADDRESS + 0x100)
    result = _single_result(bridge, beats)
    checker.check("64-byte TLP commits as one line",
                  result is not None and result.commit and len(result.mesh_beats) == 2
                  and result.mesh_beats[0].address == (SELFTEST_ADDRESS + 0x100) >> 6)

    # tag failure, then the stream is insecure until enabled
    beats, _ = _selftest_tlp(count=0x0123_4567_89AB_CE00, tag_error=True)
    result = _single_result(bridge, beats)
    checker.check("failed tag is TAG_FAIL without mesh write", _discarded(result, Reason.TAG_FAIL))
    checker.check("failed tag marks the stream insecure",
                  bridge.read_register(Register.STREAM_INSECURE) == 1 << SELFTEST_STREAM)
    beats, _ = _selftest_tlp(count=0x0123_4567_89AB_CE01)
    result = _single_result(bridge, beats)
    checker.check("insecure stream is INSECURE without mesh write", _discarded(result, Reason.INSECURE))
    bridge.enable_streams(1 << SELFTEST_STREAM)
    result = _single_result(bridge, beats)
    checker.check("stream enable restores commits", result is not None and result.commit)

    # framing errors
    beats, _ = _selftest_tlp(count=0x0123_4567_89AB_CF00)
    early = beats[:3] + [Beat(0, 1, beats[-1].data)]
    results = bridge.run_beats(early)
    checker.check("early eop is MALFORMED without mesh write",
                  len(results) == 1 and _discarded(results[0], Reason.MALFORMED))
    late = beats[:-1] + [Beat(0, 0, beats[-1].data), Beat(1, 0, bytes(32)), Beat(0, 1, bytes(32))]
    results = bridge.run_beats(late)
    checker.check("missing eop is MALFORMED, extra beats dropped",
                  len(results) == 1 and _discarded(results[0], Reason.MALFORMED))
    results = bridge.run_beats([Beat(0, 0, bytes(32)), Beat(0, 1, bytes(32))])
    checker.check("beats outside a TLP get no report", results == [])
    results = bridge.run_beats([Beat(1, 1, beats[0].data)])
    checker.check("eop on the header beat is MALFORMED",
                  len(results) == 1 and _discarded(results[0], Reason.MALFORMED))
    result = _single_result(bridge, beats)
    checker.check("TLP after framing errors commits", result is not None and result.commit)

    # malformed header fields, each with a correct tag
    count = 0x0123_4567_89AC_0000
    malformed_cases = [
        ("Fmt/Type not MWr", dict(fmt_type=0x40)),
        ("byte enables not all ones", dict(byte_enables=0x0F)),
        ("address not line aligned", dict(address=SELFTEST_ADDRESS + 0x20, size=64)),
        ("address above bit 51", dict(address=SELFTEST_ADDRESS | (1 << 52))),
        ("TLP crosses a page", dict(address=SELFTEST_ADDRESS + 0x40)),
    ]
    for name, fields in malformed_cases:
        count += 1
        beats, _ = _selftest_tlp(count=count, **fields)
        result = _single_result(bridge, beats)
        checker.check(f"{name} is MALFORMED without mesh write", _discarded(result, Reason.MALFORMED))
    header = make_header(8, SELFTEST_REQUESTER, SELFTEST_ADDRESS)
    bad_length = make_tlp(SELFTEST_GCM_KEY, header, SELFTEST_STREAM, SELFTEST_KEY_SET_BIT, count + 1, b"")
    result = _single_result(bridge, bad_length)
    checker.check("Length 8 is MALFORMED as a two-beat TLP", _discarded(result, Reason.MALFORMED))

    # parse-time reasons
    count += 16
    beats, _ = _selftest_tlp(count=count, stream=3)
    checker.check("missing key set is NO_KEY", _discarded(_single_result(bridge, beats), Reason.NO_KEY))
    beats, _ = _selftest_tlp(count=count + 1, requester=0x0A11)
    checker.check("unknown requester is UNMAPPED", _discarded(_single_result(bridge, beats), Reason.UNMAPPED))
    beats, _ = _selftest_tlp(count=count + 2, address=SELFTEST_ADDRESS + (1 << 23))
    checker.check("tag mismatch is TC_MISS", _discarded(_single_result(bridge, beats), Reason.TC_MISS))
    beats, _ = _selftest_tlp(count=count + 3, address=SELFTEST_ADDRESS - 0x1F00)
    checker.check("page without owner is NOT_OWNED",
                  _discarded(_single_result(bridge, beats), Reason.NOT_OWNED))
    bridge.map_requester(1, 0x0B20, 7)
    beats, _ = _selftest_tlp(count=count + 4, requester=0x0B20)
    checker.check("other domain is OWNER_MISMATCH",
                  _discarded(_single_result(bridge, beats), Reason.OWNER_MISMATCH))
    bridge.map_requester(0, SELFTEST_REQUESTER, 7)
    bridge.write_table_entry(*table_entry(SELFTEST_ADDRESS, {3: 7}))
    beats, _ = _selftest_tlp(count=count + 5)
    checker.check("missing domain key is NO_DOMAIN_KEY",
                  _discarded(_single_result(bridge, beats), Reason.NO_DOMAIN_KEY))
    beats, _ = _selftest_tlp(count=count + 6, requester=0x0A11, tag_error=True)
    checker.check("TAG_FAIL ranks above UNMAPPED",
                  _discarded(_single_result(bridge, beats), Reason.TAG_FAIL))

    # counters and log
    checker.check("commit and line counters",
                  bridge.read_register(Register.CNT_COMMIT) == 4
                  and bridge.read_register(Register.CNT_LINES) == 13)
    checker.check("reason counters",
                  [bridge.read_register(Register.CNT_REASON + 4 * r) for r in range(1, 11)]
                  == [9, 1, 1, 1, 2, 1, 1, 1, 1, 1])
    checker.check("log holds 16 entries and overflowed",
                  bridge.read_register(Register.LOG_STATUS) == 16 | (1 << 8))
    oldest = (bridge.read_register(Register.LOG_ENTRY0),
              bridge.read_register(Register.LOG_ENTRY1),
              bridge.read_register(Register.LOG_ENTRY2))
    line_address = SELFTEST_ADDRESS >> 6
    checker.check("oldest log entry fields",
                  oldest == (Reason.STALE_COUNT | (SELFTEST_STREAM << 4) | (SELFTEST_KEY_SET_BIT << 7)
                             | (SELFTEST_REQUESTER << 8), line_address & WORD_MASK, line_address >> 32))
    bridge.write_register(Register.LOG_POP, 0)
    checker.check("log pop clears overflow", bridge.read_register(Register.LOG_STATUS) == 15)

    # interrupt and table read-back
    interrupt_masked = bridge.interrupt
    bridge.write_register(Register.IRQ_ENABLE, IRQ_DISCARD)
    interrupt_enabled = bridge.interrupt
    bridge.write_register(Register.IRQ_STATUS, IRQ_DISCARD)
    checker.check("discard interrupt enable and clear",
                  not interrupt_masked and interrupt_enabled and not bridge.interrupt
                  and bridge.read_register(Register.IRQ_STATUS) == IRQ_LOG_OVERFLOW | IRQ_KEY_DONE)
    set_index, entry = table_entry(SELFTEST_ADDRESS, {3: 7})
    bridge.write_register(Register.TC_INDEX, set_index)
    bridge.write_register(Register.TC_CMD, TC_CMD_READ)
    checker.check("table entry read-back",
                  [bridge.read_register(Register.TC_DATA + 4 * word) for word in range(4)]
                  == [(entry >> (32 * word)) & WORD_MASK for word in range(4)])


def selftest():
    checker = _Checker()
    _check_known_answers(checker)
    _check_bridge(checker)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return checker.failed == 0


if __name__ == "__main__":
    if sys.argv[1:] != ["selftest"]:
        print("usage: rkb_model.py selftest")
        sys.exit(2)
    sys.exit(0 if selftest() else 1)
