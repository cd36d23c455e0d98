#!/usr/bin/env python3
import subprocess
import sys


def model_sets(tool, stream_path, wrapper):
    dump = stream_path + ".model_tables"
    subprocess.run([tool, "--wrapper", wrapper, "--dump-tables", dump, stream_path],
                   check=True, stdout=subprocess.DEVNULL)
    sets = []
    for line in open(dump):
        f = line.split()
        if f[0] == "set":
            # long-table entries in use: lit/len from 0, distance from the given base
            at = f.index("long")
            litlen, dist, base = int(f[at + 1]), int(f[at + 2]), int(f[at + 4])
            used = set(range(litlen)) | set(range(base, base + dist))
            sets.append({"used": used, "L": {}, "D": {}, "X": {}})
        elif f[0] in "LDX":
            sets[-1][f[0]][int(f[1], 16)] = int(f[2], 16)
    return sets


def rtl_sets(path):
    sets = []
    for line in open(path):
        f = line.split()
        if f[0] == "set":
            sets.append({"L": {}, "D": {}, "X": {}})
        else:
            sets[-1][f[0]][int(f[1], 16)] = int(f[2], 16)
    return sets


def compare(tool, hex_path, rtl_path):
    data = bytes(int(line, 16) for line in open(hex_path) if line.strip())
    stream_path = rtl_path + ".bin"
    open(stream_path, "wb").write(data)
    model, rtl = model_sets(tool, stream_path, "raw"), rtl_sets(rtl_path)
    if len(model) != len(rtl):
        print("FAIL %d sets built, model built %d" % (len(rtl), len(model)))
        return 1
    bad = 0
    for n, (m, r) in enumerate(zip(model, rtl)):
        for table in "LDX":
            for a, want in sorted(m[table].items()):
                if table == "X" and a not in m["used"]:
                    continue
                got = r[table].get(a)
                if got != want:
                    if bad < 12:
                        print("set %d %s %03x rtl %09x model %09x" % (n, table, a, got or 0, want))
                    bad += 1
    print("%s %d sets, %d entries differ" % ("PASS" if bad == 0 else "FAIL", len(model), bad))
    return 1 if bad else 0


def main():
    return compare(*sys.argv[1:4])


if __name__ == "__main__":
    sys.exit(main())
