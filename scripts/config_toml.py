"""Reads a sign-off configuration with its includes, as the sign-off command merges them.

Tables of arrays ([[extra_bench]], [[macro]], ...) add up over every included
file and the including one; any other key takes the last value read.
"""
import os
import tomllib


class ConfigError(Exception):
    pass


def _merge(merged, data):
    for key, value in data.items():
        if isinstance(value, list) and isinstance(merged.get(key), list):
            merged[key] = merged[key] + value
        else:
            merged[key] = value


def load_toml(path, seen=()):
    if not os.path.isfile(path):
        raise ConfigError(f"no file {path}")
    if path in seen:
        raise ConfigError(f"{path} includes itself")
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    included = data.pop("include", [])
    merged = {}
    for name in [included] if isinstance(included, str) else included:
        _merge(merged, load_toml(name, seen + (path,)))
    _merge(merged, data)
    return merged
