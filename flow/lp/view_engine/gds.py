exec(compile(open("flow/common/gds.py").read(), "flow/common/gds.py", "exec"))
