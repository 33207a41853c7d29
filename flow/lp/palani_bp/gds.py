exec(compile(open("flow/palani_bp/gds.py").read(), "flow/palani_bp/gds.py", "exec"))
