# sign-off's func setup slack at SS 10 ps looser than the views'
s/"setup_slack_func_SS_ns": 0\.010114,/"setup_slack_func_SS_ns": 0.020114,/
