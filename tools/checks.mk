# Simulator command of the project's own checks (scripts/checks). {files} and {top} stand for the
# sources and the bench, which the check scripts fill in. Runs start from unknown register states.

CHECK_THREADS := 4
CHECK_SIMULATE = poppy sim --threads $(CHECK_THREADS) --seed 1 -nospecify {files} --top {top}

# Simulator command of the clock-ratio study (scripts/cfg_ratio_study.py): one thread a run, since the study runs
# many small runs side by side
STUDY_JOBS := 12
STUDY_SIMULATE = poppy sim --threads 1 --seed 1 {files} --top {top}
