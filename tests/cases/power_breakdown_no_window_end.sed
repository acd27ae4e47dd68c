# fails: 0 lines of FIGURE window_end_ns where one is expected
# file: signoff/fermont_dfe/activity/run.log
/^FIGURE window_end_ns /d
