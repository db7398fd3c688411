import argparse
import importlib.util
import sys


def load_model(path):
    spec = importlib.util.spec_from_file_location("mxc_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class Replay:
    def __init__(self, model, name):
        self.model = model
        self.name = name
        self.block = model.Mxc()
        # bits whose value the trace leaves open: a clear that may have landed before or after a framing event
        self.open_bits = 0
        self.counts = {"row": 0, "beat": 0, "reset": 0, "clear": 0, "unsure": 0, "expect": 0}
        self.compared = [[0, 0] for _ in range(3)]
        self.failures = []
        self.id_seen = False

    def fail(self, number, text):
        self.failures.append(f"{self.name}:{number}: {text}")

    def event(self, action):
        before = self.block.error_bits()
        action()
        self.open_bits &= ~(self.block.error_bits() & ~before)

    def line(self, number, fields):
        kind = fields[0]
        if kind == "id" and len(fields) == 2:
            self.id_seen = True
            value, error = self.block.apb_read(self.model.ADDR_ID)
            if error or value != int(fields[1], 16):
                self.fail(number, f"the bench expects ID {fields[1]}, the model reads {value:08x}")
        elif kind == "row" and len(fields) == 3:
            self.counts["row"] += 1
            self.event(lambda: self.block.vu_row(0, first=fields[2] == "1", slot=0))
        elif kind == "beat" and len(fields) == 4:
            self.counts["beat"] += 1
            self.event(lambda: self.block.fill_beat(0, first=fields[2] == "1", last=fields[3] == "1", slot=0))
        elif kind == "reset" and len(fields) == 2:
            self.counts["reset"] += 1
            self.block.core_reset()
            self.open_bits = 0
        elif kind == "clear" and len(fields) == 4 and fields[3] in ("known", "unsure"):
            mask = int(fields[2])
            self.counts["clear"] += 1
            self.block.apb_write(self.model.ADDR_ERROR, mask)
            if fields[3] == "unsure":
                self.counts["unsure"] += 1
                self.open_bits |= mask
            else:
                self.open_bits &= ~mask
        elif kind == "expect" and len(fields) == 3 and len(fields[2]) == 3 and set(fields[2]) <= set("01x"):
            self.counts["expect"] += 1
            value, error = self.block.apb_read(self.model.ADDR_ERROR)
            if error:
                self.fail(number, "the model refuses the ERROR read")
                return
            for bit in range(3):
                expected = fields[2][2 - bit]
                if expected == "x" or self.open_bits >> bit & 1:
                    continue
                got = value >> bit & 1
                self.compared[bit][int(expected)] += 1
                if got != int(expected):
                    self.fail(number, f"ERROR bit {bit} at cycle {fields[1]}: the bench expects {expected}, the model "
                                      f"gives {got} (model reads {value:03b})")
        else:
            self.fail(number, "unparsed line: FRAMING " + " ".join(fields))


def main():
    parser = argparse.ArgumentParser(
        description="Replays the framing events of bench runs made with +framing_trace through the reference model, "
                    "and compares every ERROR read that the bench judges exactly with the model's register.")
    parser.add_argument("logs", nargs="+", help="bench run logs")
    parser.add_argument("--model", default="model/mxc_model.py")
    args = parser.parse_args()
    model = load_model(args.model)

    status = 0
    abandoned_compared = 0
    for log in args.logs:
        replay = Replay(model, log)
        with open(log) as handle:
            for number, text in enumerate(handle, 1):
                if text.startswith("FRAMING "):
                    replay.line(number, text.split()[1:])
        if not replay.id_seen:
            replay.fail(0, "no FRAMING lines, so the run was not made with +framing_trace")
        if replay.counts["expect"] == 0:
            replay.fail(0, "no ERROR read to compare")
        counts = replay.counts
        compared = " ".join(f"bit {bit} {zeros}x0 {ones}x1" for bit, (zeros, ones) in enumerate(replay.compared))
        print(f"framing replay {log}: {counts['row']} rows, {counts['beat']} beats, {counts['reset']} core resets, "
              f"{counts['clear']} clears ({counts['unsure']} of unsure order), {counts['expect']} ERROR reads; "
              f"compared {compared}")
        for failure in replay.failures[:20]:
            print("FAIL " + failure)
        if replay.failures:
            status = 1
        abandoned_compared += replay.compared[2][1]

    if abandoned_compared == 0:
        print("FAIL framing replay: no read compared TILE_ABANDONED set")
        status = 1
    print("framing replay " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
