#!/usr/bin/env python3
# ============================================================================
# drc_seeds.py : sign-off seeds whose DRC windows cover a patch
# ============================================================================

import argparse
import itertools
import os
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

POLL_SECONDS = 5


def stop(process):
    """End the sign-off run and every process of its own group."""
    group = process.pid
    for sent, wait in ((signal.SIGTERM, 30), (signal.SIGKILL, 10)):
        try:
            os.killpg(group, sent)
        except ProcessLookupError:
            break
        deadline = time.time() + wait
        while time.time() < deadline:
            process.poll()
            try:
                os.killpg(group, 0)
            except ProcessLookupError:
                return
            time.sleep(1)
    process.wait()


def remove_folder(folder):
    """Remove a stopped run's folder. A deck process of the run can still
    write into it for a moment after the stop, which made one removal fail
    with a folder not empty (run 017), so the removal is tried again."""
    for attempt in range(10):
        try:
            shutil.rmtree(folder)
            return
        except OSError:
            if attempt == 9:
                raise
            time.sleep(3)


def wait_for_windows(process, folder, log, limit):
    """Wait until the run has cut every window and its deck has started on them."""
    deadline = time.time() + limit
    last = None
    while time.time() < deadline:
        windows = sorted(name for name in os.listdir(folder) if name.startswith("window") and name.endswith(".gds")) \
            if os.path.isdir(folder) else []
        sizes = tuple((name, os.path.getsize(os.path.join(folder, name))) for name in windows)
        started = os.path.isdir(folder) and any(name.endswith((".log.cmd", ".log", ".lyrdb"))
                                                for name in os.listdir(folder))

        # The windows are cut one after the other and the deck starts only
        # after the last one, so a started deck and two equal listings mean
        # that every window is written.
        if windows and started and sizes == last:
            return
        last = sizes
        if process.poll() is not None and not windows:
            tail = open(log).read().splitlines()[-10:] if os.path.isfile(log) else []
            drc_windows.fail("the sign-off run ended (exit %d) before it cut any window:\n%s"
                             % (process.returncode, "\n".join(tail)))
        time.sleep(POLL_SECONDS)
    drc_windows.fail("no complete set of windows in %s after %d s" % (folder, limit))


def smallest_cover(found, needed):
    """Fewest seeds whose windows together read every cell of the patch."""
    seeds = [seed for seed in found if found[seed] & needed]
    for size in range(1, len(seeds) + 1):
        for choice in itertools.combinations(seeds, size):
            if needed <= set().union(*(found[seed] for seed in choice)):
                return list(choice)
    return None


def main():
    parser = argparse.ArgumentParser(description="Try sign-off seeds until their DRC windows cover a patch")
    parser.add_argument("--config", required=True, help="the drill's sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="the drill's patched DEF")
    parser.add_argument("--start", required=True, help="the start DEF")
    parser.add_argument("--out", required=True, help="folder for each seed's run and listing")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--limit", type=int, default=1800, help="seconds for a run to cut its windows")
    parser.add_argument("--keep", action="store_true", help="keep each run's folder")
    drc_windows.add_kit_arguments(parser)
    arguments = parser.parse_args()

    patch = drc_windows.read_patch(arguments.def_file, arguments.start, tech_lef=arguments.tech_lef,
                                   layer_map=arguments.layer_map)
    needed = patch["cells"]
    print("Patch: %d rerouted nets in the cells %s" % (len(patch["nets"]), drc_windows.format_cells(needed)))
    os.makedirs(arguments.out, exist_ok=True)

    chosen = os.path.join(arguments.out, "seeds.txt")
    if os.path.exists(chosen):
        os.remove(chosen)

    found = {}
    for seed in arguments.seeds:
        folder = os.path.join(arguments.out, "seed%d" % seed)
        log = os.path.join(arguments.out, "seed%d.log" % seed)
        command = ["signoff", "run", arguments.config, "--only", "drc", "--seed", str(seed),
                   "--out", folder, "-j", str(arguments.cores)]
        began = time.time()
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            wait_for_windows(process, os.path.join(folder, "drc"), log, arguments.limit)
            windows, status = drc_windows.read_folder(os.path.join(folder, "drc"), patch["layer_map"],
                                                      arguments.margin, patch["grid"])
        finally:
            stop(process)

        # Each seed's windows are kept as a listing, the cuts themselves
        # only on request, since a run's cuts take some 600 MB.
        with open(os.path.join(arguments.out, "seed%d.txt" % seed), "w") as listing:
            for number, window in enumerate(windows):
                box = window["box"]
                listing.write("window%d cell %d %d box %.3f %.3f %.3f %.3f\n"
                              % (number, window["cell"][0], window["cell"][1], box[0], box[1], box[2], box[3]))
        if not arguments.keep:
            remove_folder(folder)
        found[seed] = {window["cell"] for window in windows}
        print("Seed %-4d %3d windows in %3.0f s, cells of the patch read: %s"
              % (seed, len(windows), time.time() - began, drc_windows.format_cells(found[seed] & needed)))
        sys.stdout.flush()
        if needed <= set().union(*found.values()):
            break

    choice = smallest_cover(found, needed)
    if choice is None:
        print("FAIL the %d seeds tried leave the cells %s unread"
              % (len(found), drc_windows.format_cells(needed - set().union(*found.values()))))
        return 1
    with open(os.path.join(arguments.out, "seeds.txt"), "w") as chosen:
        chosen.write("".join("%d\n" % seed for seed in choice))
    print("PASS seeds %s read every cell of the patch" % " ".join(str(seed) for seed in choice))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except drc_windows.Failure as failure:
        print("ERROR drc seeds: %s" % failure)
        sys.exit(2)
