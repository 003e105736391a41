# the views are timed as the top reads them, in OpenROAD's static timing engine alone
TIMING_COMMAND = sta -no_init -no_splash -exit -threads $(THREADS)

TOOLS_NEEDED += sta
