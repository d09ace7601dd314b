#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py -- writes the TLP test cases from the reference model
# ============================================================================

import hashlib
import pathlib
import sys

CASE_DIRECTORY = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(CASE_DIRECTORY.parent.parent / "model"))

import rkb_model as model

RULE = "// " + "=" * 76

# Each line is one event in order. Numbers are hexadecimal, and a 256-bit
# beat is written most significant digit first, so byte 0 is the last two
# digits. Expected lines follow the event that causes them.
FORMAT_LINES = [
    "// ahb_write OFFSET DATA                  register write",
    "// ahb_read  OFFSET DATA                  register read, DATA expected",
    "// beat      SOP EOP DATA                 west port beat, accepted in order",
    "// report    COMMIT REASON                rp_done report, REASON 0 on commit",
    "// mesh      LAST ADDRESS DATA PARITY     east port beat, ADDRESS is bits [51:6]",
]


class RecordingBridge(model.RekeyingBridge):
    def __init__(self):
        super().__init__()
        self.lines = []

    def write_register(self, offset, value):
        self.lines.append(f"ahb_write {offset:04x} {value:08x}")
        super().write_register(offset, value)

    def read_register(self, offset):
        value = super().read_register(offset)
        self.lines.append(f"ahb_read  {offset:04x} {value:08x}")
        return value

    def push_beat(self, beat):
        self.lines.append(f"beat      {beat.sop} {beat.eop} {model.bus_value(beat.data):064x}")
        result = super().push_beat(beat)
        if result is not None:
            self.lines.append(f"report    {int(result.commit)} {result.reason:x}")
            for mesh_beat in result.mesh_beats:
                self.lines.append(f"mesh      {mesh_beat.last} {mesh_beat.address:012x} "
                                  f"{model.bus_value(mesh_beat.data):064x} {mesh_beat.parity:08x}")
        return result

    def read_status(self):
        # firmware view at the end of a case
        self.read_register(model.Register.STREAM_INSECURE)
        self.read_register(model.Register.IRQ_STATUS)
        self.read_register(model.Register.CNT_COMMIT)
        self.read_register(model.Register.CNT_LINES)
        for reason in model.Reason:
            self.read_register(model.Register.CNT_REASON + 4 * reason)

        held = self.read_register(model.Register.LOG_STATUS) & 0x1F
        for _ in range(held):
            self.read_register(model.Register.LOG_ENTRY0)
            self.read_register(model.Register.LOG_ENTRY1)
            self.read_register(model.Register.LOG_ENTRY2)
            self.write_register(model.Register.LOG_POP, 0)
        self.read_register(model.Register.LOG_STATUS)


# key material and payloads
def key_bytes(label, length):
    return hashlib.sha256(label.encode()).digest()[:length]


def payload(size, seed):
    return bytes((seed + 37 * i) & 0xFF for i in range(size))


def configure(bridge, key_set, domain, requester, address, map_entry=0):
    gcm_key = key_bytes(f"gcm key set {key_set}", 32)
    bridge.load_gcm_key(key_set, gcm_key)
    bridge.load_domain_key(domain, key_bytes(f"data key {domain}", 16), key_bytes(f"tweak key {domain}", 16))
    bridge.map_requester(map_entry, requester, domain)
    bridge.write_table_entry(*model.table_entry(address, {(address >> 12) & 0x7: domain}))
    return gcm_key


def tlp(gcm_key, stream, key_set_bit, count, requester, address, size, tag_error=False):
    header = model.make_header(size // 4, requester, address, tag=count & 0xFF)
    return model.make_tlp(gcm_key, header, stream, key_set_bit, count,
                          payload(size, count), tag_error)


# cases
def case_good_256(bridge):
    stream = 5
    key_set_bit = 1
    requester = 0x0A10
    address = 0x9_8765_4321_3F00
    gcm_key = configure(bridge, 2 * stream + key_set_bit, 6, requester, address)
    bridge.run_beats(tlp(gcm_key, stream, key_set_bit, 0x0123_4567_89AB_CDEF, requester, address, 256))


def case_good_64(bridge):
    stream = 2
    key_set_bit = 0
    requester = 0x3C01
    address = 0x0_0000_7654_1000
    gcm_key = configure(bridge, 2 * stream + key_set_bit, 9, requester, address, map_entry=2)

    # a later entry for the same requester loses to the lower-numbered one
    bridge.map_requester(5, requester, 4)
    bridge.run_beats(tlp(gcm_key, stream, key_set_bit, 17, requester, address, 64))


def case_tag_fail(bridge):
    stream = 1
    key_set_bit = 0
    requester = 0x0108
    address = 0x0_0123_0000_0000
    gcm_key = configure(bridge, 2 * stream + key_set_bit, 3, requester, address)

    bridge.run_beats(tlp(gcm_key, stream, key_set_bit, 5, requester, address, 64, tag_error=True))
    bridge.run_beats(tlp(gcm_key, stream, key_set_bit, 6, requester, address + 0x40, 64))
    bridge.enable_streams(1 << stream)
    bridge.run_beats(tlp(gcm_key, stream, key_set_bit, 7, requester, address + 0x80, 64))


def case_malformed(bridge):
    stream = 7
    key_set_bit = 1
    requester = 0xFFFE
    address = 0x0_0000_0000_2000
    gcm_key = configure(bridge, 2 * stream + key_set_bit, 15, requester, address)

    # eop after two of four payload beats
    beats = tlp(gcm_key, stream, key_set_bit, 100, requester, address, 128)
    bridge.run_beats(beats[:3] + [model.Beat(0, 1, beats[-1].data)])

    # a beat outside any TLP
    bridge.run_beats([model.Beat(0, 0, payload(32, 0x5A))])

    # no eop on the MAC beat; two more beats until eop
    beats = tlp(gcm_key, stream, key_set_bit, 101, requester, address, 64)
    extra = [model.Beat(1, 0, payload(32, 0xA5)), model.Beat(0, 1, payload(32, 0xC3))]
    bridge.run_beats(beats[:-1] + [model.Beat(0, 0, beats[-1].data)] + extra)

    # well framed, but not 64-byte aligned
    bridge.run_beats(tlp(gcm_key, stream, key_set_bit, 102, requester, address + 0x10, 64))


CASES = [
    ("good_256", "one 256-byte TLP committed as four lines", case_good_256),
    ("good_64", "one 64-byte TLP committed as one line", case_good_64),
    ("tag_fail", "tag failure, insecure stream, stream enable", case_tag_fail),
    ("malformed", "framing errors and an unaligned address", case_malformed),
]


def main():
    for name, description, build in CASES:
        bridge = RecordingBridge()
        build(bridge)
        bridge.read_status()

        text = [RULE, f"// {name}.txt -- {description}", RULE,
                "// Generated by tests/cases/gen_vectors.py from model/rkb_model.py.",
                "// Every case starts from reset with the power-up sweep done."]
        text += FORMAT_LINES
        text += [""] + bridge.lines
        path = CASE_DIRECTORY / f"{name}.txt"
        path.write_text("\n".join(text) + "\n")
        print(f"wrote {path.name}: {len(bridge.lines)} lines")


if __name__ == "__main__":
    main()
