#!/usr/bin/env python3
import sys

PAIR = [
    "rst_n",
    "u_queue.release_head",
    "rel_valid",
    "rel_last",
    "rel_member",
    "rel_mask",
    "rel_error",
    "rel_fail",
    "rel_bank",
    "rel_slot",
    "lane_valid",
    "advance",
    "vo_ready",
    "vo_valid",
    "vo_mask",
    "vo_error",
    "mutant_vo_error",
]

RELEASE = [
    "rst_n",
    "u_vdc.core_rst_n",
    "u_vdc.group_valid",
    "u_vdc.group_slot",
    "u_vdc.u_tag_pipe.pass_valid",
    "u_vdc.u_tag_pipe.op_last",
    "u_vdc.u_tag_pipe.op_slot",
    "u_vdc.push",
    "u_vdc.u_queue.count",
    "u_vdc.u_queue.release_head",
    "u_vdc.rel_valid",
    "u_vdc.rel_last",
    "u_vdc.rel_member",
    "u_vdc.rel_slot",
]

LANE = [
    "rst_n",
    "scan_en",
    "lane_valid",
    "lane_vertex",
    "u_lane0.out_valid",
    "u_lane1.encoded_vertex",
    "u_lane1_mutant.encoded_vertex",
    "advance",
    "vo_ready",
    "vo_valid",
    "vo_mask",
    "mutant_vo_mask",
]

KINDS = {"pair": PAIR, "release": RELEASE, "lane": LANE}


def read_vcd(path):
    codes = {}
    scope = []
    values = {}
    rows = []
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if time is not None:
                    rows.append(dict(values))
                time = int(words[0][1:])
            elif words[0][0] in "bB":
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
            elif words[0][0] in "01xz":
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
    rows.append(dict(values))
    return rows


def main():
    names = KINDS[sys.argv[1]]
    rows = read_vcd(sys.argv[2])
    # one row per clock cycle, taken where clk is low
    steps = [row for row in rows if row.get("clk", "0") == "0"]
    print("step " + " ".join(names))
    for step, row in enumerate(steps):
        print(f"{step:4d} " + " ".join(row.get(name, "-") for name in names))


if __name__ == "__main__":
    main()
