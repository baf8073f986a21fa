#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/../.."

# SPEF THAT DOES NOT EXIST
POWER_DIR=build/idle_power/missing_spef POWER_SPEF=build/idle_power/missing_spef/absent.spef exec flow/idle_power.sh
