#!/usr/bin/env python3
"""Judges a power window's goal from its sign-off run.

Usage: power_goal.py CONFIG.toml REPORT.json

A sign-off run limited to the power check does not judge goals, so this reads the run's power_mw
and the [[goal]] on power_mw in the window's own configuration, and fails above its max.
"""
import json
import sys
import tomllib


def fail(message):
    print(f"power goal FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: power_goal.py CONFIG.toml REPORT.json")
    config_path, report_path = sys.argv[1:]

    with open(config_path, "rb") as config_file:
        config = tomllib.load(config_file)
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "power_mw"]
    if len(goals) != 1 or "max" not in goals[0]:
        fail(f"{config_path} has no single [[goal]] on power_mw with a max")
    limit = float(goals[0]["max"])

    with open(report_path) as report_file:
        report = json.load(report_file)
    power_check = report.get("checks", {}).get("power")
    if power_check is None or power_check.get("status") != "pass":
        fail(f"{report_path} has no passed power check")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        fail(f"{report_path} has no figure power_mw")

    if power > limit:
        fail(f"{power:.2f} mW in {report.get('name')}, above {limit:.2f} mW")
    print(f"power goal PASS: {power:.2f} mW in {report.get('name')}, at most {limit:.2f} mW")


if __name__ == "__main__":
    main()
