#!/usr/bin/env python3
"""Wait until enough memory has stayed free for some minutes; exit 1 on time-out."""
import argparse
import sys
import time


def available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1024 / 1024
    raise RuntimeError("no MemAvailable line in /proc/meminfo")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--free-gb", type=float, required=True)
    parser.add_argument("--minutes", type=float, required=True, help="how long it must stay free")
    parser.add_argument("--timeout-minutes", type=float, required=True)
    parser.add_argument("--poll-seconds", type=float, default=30)
    args = parser.parse_args()

    start = time.time()
    free_since = None
    while True:
        now = time.time()
        try:
            free = available_gb()
        except (OSError, RuntimeError) as error:
            print(f"wait_memory: {error}")
            return 1
        if free >= args.free_gb:
            free_since = free_since or now
            if now - free_since >= args.minutes * 60:
                print(f"wait_memory: {free:.1f} GB free for {args.minutes:g} min, "
                      f"after {(now - start) / 60:.0f} min")
                return 0
        else:
            free_since = None
        if now - start >= args.timeout_minutes * 60:
            print(f"wait_memory: {args.free_gb:g} GB never stayed free for {args.minutes:g} min "
                  f"within {args.timeout_minutes:g} min (now {free:.1f} GB)")
            return 1
        time.sleep(args.poll_seconds)


if __name__ == "__main__":
    sys.exit(main())
