#!/usr/bin/env python3
"""Unit benches of the framer, frame FIFO, output port, register ring and memory BIST."""

import argparse
import concurrent.futures
import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
BUILD = os.path.join(ROOT, 'build', 'back')
SRAM = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'verilog')
SRAM_MODELS = [os.path.join(SRAM, name) for name in (
    'RM_IHPSG13_1P_256x32_c2_bm_bist.v', 'RM_IHPSG13_1P_512x32_c2_bm_bist.v',
    'RM_IHPSG13_1P_core_behavioral_bm_bist.v')]
GATE = ['rtl/clock_gate.v', 'tests/models/sg13g2_slgcp_1.v']

BENCHES = {
    'tb_frame_path': ['rtl/framer.v', 'rtl/frame_fifo.v', 'rtl/out_port.v', 'rtl/sram_sp.v'] + GATE + SRAM_MODELS,
    'tb_reg_ring': ['rtl/reg_ring.v', 'rtl/sync_2ff.v'],
    'tb_mbist': ['rtl/mbist.v', 'rtl/sram_sp.v'] + GATE + SRAM_MODELS,
}

CASES = ['good', 'crc', 'coding', 'length', 'timeout', 'four', 'full', 'traffic']


def jobs(case_dir):
    runs = []
    for case in CASES:
        runs.append(('frame_%s' % case, 'tb_frame_path', ['+case=%s/back_%s' % (case_dir, case)]))
    traffic = '+case=%s/back_traffic' % case_dir
    runs += [
        ('frame_four_slow_reader', 'tb_frame_path', ['+case=%s/back_four' % case_dir, '+ready=15', '+seed=5']),
        ('frame_traffic_full_rate', 'tb_frame_path', [traffic, '+ready=100']),
        ('frame_traffic_slow_reader', 'tb_frame_path', [traffic, '+ready=10', '+seed=2']),
        ('frame_hold_early', 'tb_frame_path', [traffic, '+hold_at=3000']),
        ('frame_hold_late', 'tb_frame_path', [traffic, '+hold_at=9000', '+ready=30', '+seed=3']),
        ('frame_core_reset', 'tb_frame_path', [traffic, '+stop_at=5000']),
        ('frame_core_reset_slow_reader', 'tb_frame_path', [traffic, '+stop_at=12000', '+ready=20', '+seed=4']),
        ('ring', 'tb_reg_ring', []),
        ('mbist', 'tb_mbist', []),
    ]
    return runs


def build(bench):
    output = os.path.join(BUILD, bench + '.vvp')
    command = ['iverilog', '-g2012', '-DFUNCTIONAL', '-o', output,
               os.path.join('tests', 'back', bench + '.sv')] + BENCHES[bench]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        return None, result.stdout + result.stderr
    return output, ''


def run(name, image, plusargs, timeout):
    log_path = os.path.join(BUILD, name + '.log')
    try:
        result = subprocess.run(['vvp', '-n', image] + plusargs, cwd=ROOT, capture_output=True,
                                text=True, timeout=timeout)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        log = 'time-out after %d s\n' % timeout
    with open(log_path, 'w') as handle:
        handle.write(log)
    lines = [line for line in log.splitlines() if line.startswith('BENCH ')]
    passed = bool(lines) and lines[-1] == 'BENCH PASS' and 'BENCH FAIL' not in lines
    return name, passed, log


def cases_current(case_dir):
    with tempfile.TemporaryDirectory(dir=BUILD) as fresh:
        result = subprocess.run([sys.executable, 'model/framer.py', '--write-cases', fresh], cwd=ROOT,
                                capture_output=True, text=True)
        if result.returncode != 0:
            return False, result.stdout + result.stderr
        stale = []
        for name in sorted(os.listdir(fresh)):
            committed = os.path.join(ROOT, case_dir, name)
            if not os.path.exists(committed) or not filecmp.cmp(os.path.join(fresh, name), committed, shallow=False):
                stale.append(name)
        return not stale, 'differ from model/framer.py: %s\n' % ' '.join(stale) if stale else ''


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cases', default='tests/cases', help='folder of the back_* cases')
    parser.add_argument('--only', help='run only the runs whose name contains this text')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--timeout', type=int, default=600)
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)

    results = []
    ok, log = cases_current(args.cases)
    results.append(('cases_current', ok, log))

    images = {}
    for bench in BENCHES:
        image, log = build(bench)
        images[bench] = image
        if image is None:
            results.append(('build_' + bench, False, log))

    selected = [job for job in jobs(args.cases) if not args.only or args.only in job[0]]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = []
        for name, bench, plusargs in selected:
            if images[bench] is None:
                results.append((name, False, 'bench did not build\n'))
                continue
            futures.append(pool.submit(run, name, images[bench], plusargs, args.timeout))
        for future in futures:
            results.append(future.result())

    failed = 0
    for name, passed, log in results:
        print('%-32s %s' % (name, 'pass' if passed else 'FAIL'))
        if not passed:
            failed += 1
            for line in log.splitlines():
                if 'FAIL' in line or 'rror' in line or 'time-out' in line or 'differ' in line:
                    print('    ' + line)
    print('%d passed, %d failed' % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
