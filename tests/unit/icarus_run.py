import shutil
import subprocess


def tools():
    iverilog, vvp = shutil.which("iverilog"), shutil.which("vvp")
    if iverilog is None or vvp is None:
        return None
    return iverilog, vvp


def build(folder, top, sources, includes=(), libraries=()):
    found = tools()
    if found is None:
        return "iverilog or vvp not found", None
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "tb.vvp"
    command = [found[0], "-g2012", "-o", str(image), "-s", top, "-Y", ".v"]
    command += [f"-I{path}" for path in includes]
    command += [item for library in libraries for item in ("-y", str(library))]
    command += [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return f"{folder.name}: build failed:\n{result.stderr[-3000:]}", None
    return None, image


def simulate(image, timeout, arguments=()):
    log = image.parent / "bench.log"
    log.unlink(missing_ok=True)
    command = [tools()[1], "-n", str(image), f"+log={log}", *arguments]
    try:
        result = subprocess.run(command, cwd=image.parent, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{image.parent.name}: simulation timed out after {timeout} s", None
    (image.parent / "run.out").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return f"{image.parent.name}: vvp exited with {result.returncode}", None
    if not log.exists():
        return f"{image.parent.name}: no log written", None
    return None, log.read_text()
