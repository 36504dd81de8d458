#!/usr/bin/env bash
# ------------------------------------------------------------------------------------------------
# run_cases.sh : fault runner against its own cases
# ------------------------------------------------------------------------------------------------
# C01 must be caught, the harmless C02 missed, C03 has no anchor and C04 does not parse; the
# runner passes only when each row has that outcome.
set -uo pipefail
cd "$(dirname "$0")/../.."
python3 flow/plant_faults.py --table tests/faults/cases.json run --work build/fault_cases \
  --expect C02=missed C03=anchor-missing C04=no-build
