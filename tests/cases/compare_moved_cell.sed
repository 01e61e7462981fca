# Bad input for scripts/compare_builds.py: one cell moved by one site
s/- b0 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 )/- b0 BUFx2_ASAP7_75t_L + PLACED ( 5454 1080 )/
