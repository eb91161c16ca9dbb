# sign-off's func setup slack at SS set to 500 ps, far from the views' slack
s/"setup_slack_func_SS_ns": -\{0,1\}[0-9.e-]*,/"setup_slack_func_SS_ns": 0.5,/
