#!/usr/bin/env python3
import argparse
import re
import sys

# Control outputs are acted on in every cycle with no other qualifier: the valid and ready of
# every handshake, and the result's hit, which the pipe branches on and which the interface
# manual keeps at 0 outside a result.
CONTROL = re.compile(r"(_valid|_ready|rsp_hit)$")

DECLARATION = re.compile(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
WIDEST = 256


def outputs(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"module {module} not found in {path}")
    end = text.find("endmodule", start.end())
    ports = []
    for high, low, name in DECLARATION.findall(text[start.end():end]):
        if high and int(low) != 0:
            sys.exit(f"{name}: only ranges down to 0 are handled")
        width = int(high) + 1 if high else 1
        if width > WIDEST:
            sys.exit(f"{name}: wider than {WIDEST} bits")
        ports.append((name, width))
    if not ports:
        sys.exit(f"no outputs declared in module {module} of {path}")
    return ports


# the valid output of the longest prefix of a data output's name, such as ring_out_valid for ring_out_data
def qualifier(name, widths):
    words = name.split("_")
    for cut in range(len(words) - 1, 0, -1):
        valid = "_".join(words[:cut]) + "_valid"
        if valid in widths and widths[name] % widths[valid] == 0:
            return valid
    return "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("--scope", required=True, help="instance path of the module, such as machias_tb.dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--resets", default="rst_n,ring_rst_n", help="raw active-low resets among the inputs")
    parser.add_argument("--arm", type=int, default=32,
                        help="cycles with every reset low, after which outputs count as after reset")
    parser.add_argument("--errors", help="the bench's error count, such as machias_tb.errors")
    parser.add_argument("--name", default="xcheck_monitor")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    ports = outputs(arguments.netlist, arguments.module)
    widths = dict(ports)
    kinds = {name: "control" if CONTROL.search(name) else "data" for name, _ in ports}
    valids = {name: "-" if kinds[name] == "control" else qualifier(name, widths) for name, _ in ports}
    scope = arguments.scope
    clock = f"{scope}.{arguments.clock}"
    tag = arguments.name
    count = len(ports)
    lines = []
    emit = lines.append

    emit("`timescale 1ns/1ps")
    emit("")
    emit(f"module {arguments.name};")
    emit("")
    emit("  longint cycle = 0;")
    emit("  int low_cycles = 0;")
    emit("  longint armed_cycle = -1;")
    emit("  int errors_seen = 0;")
    emit(f"  longint from [{count}];")
    emit(f"  logic [{WIDEST - 1}:0] bits [{count}];")
    emit(f"  longint exposed_from [{count}];")
    emit(f"  longint settled [{count}];")
    emit("")
    emit("  initial begin")
    emit("    foreach (from[i]) begin")
    emit("      from[i] = -1;")
    emit("      bits[i] = 0;")
    emit("      exposed_from[i] = -1;")
    emit("      settled[i] = 0;")
    emit("    end")
    emit("  end")
    emit("")
    emit(f"  always @(posedge {clock}) cycle <= cycle + 1;")
    emit("")
    emit(f"  function automatic logic [{WIDEST - 1}:0] unknown_bits(logic [{WIDEST - 1}:0] value, int width);")
    emit(f"    logic [{WIDEST - 1}:0] mask;")
    emit("    mask = 0;")
    emit("    for (int i = 0; i < width; i++) mask[i] = $isunknown(value[i]);")
    emit("    return mask;")
    emit("  endfunction")
    emit("")
    emit("  // data bit i is qualified by valid bit i / ratio")
    emit(f"  function automatic logic [{WIDEST - 1}:0] qualified_bits(logic [{WIDEST - 1}:0] valid, int width, int ratio);")
    emit(f"    logic [{WIDEST - 1}:0] mask;")
    emit("    mask = 0;")
    emit("    for (int i = 0; i < width; i++) mask[i] = valid[i / ratio] !== 1'b0;")
    emit("    return mask;")
    emit("  endfunction")
    emit("")
    emit(f"  function automatic string bit_list(logic [{WIDEST - 1}:0] mask, int width);")
    emit("    string text;")
    emit("    text = \"\";")
    emit("    if (width == 1) return \"-\";")
    emit("    for (int i = 0; i < width; i++)")
    emit("      if (mask[i]) text = {text, text == \"\" ? \"\" : \",\", $sformatf(\"%0d\", i)};")
    emit("    return text;")
    emit("  endfunction")
    emit("")
    emit("  function automatic void close(int index, string name, string kind, string valid, int width, longint last);")
    emit(f"    $display(\"{tag} unknown %s %s %s cycles %0d %0d bits %s\", name, kind, valid, from[index], last,")
    emit("             bit_list(bits[index], width));")
    emit("    from[index] = -1;")
    emit("    bits[index] = 0;")
    emit("  endfunction")
    emit("")
    emit("  // outputs count as after reset once every reset has been low for the arming cycles")
    emit(f"  always @(negedge {clock}) begin")
    low = " && ".join(f"{scope}.{reset} === 1'b0" for reset in arguments.resets.split(","))
    emit(f"    low_cycles = ({low}) ? low_cycles + 1 : 0;")
    emit(f"    if (armed_cycle < 0 && low_cycles >= {arguments.arm}) begin")
    emit("      armed_cycle = cycle;")
    emit(f"      $display(\"{tag} armed cycle %0d\", cycle);")
    emit("    end")
    emit("  end")
    emit("")
    for reset in arguments.resets.split(","):
        emit(f"  always @({scope}.{reset}) $display(\"{tag} reset {reset} %b cycle %0d\", {scope}.{reset}, cycle);")
    emit("")
    emit(f"  always @(negedge {clock}) begin")
    emit(f"    logic [{WIDEST - 1}:0] mask;")
    emit(f"    logic [{WIDEST - 1}:0] exposed;")
    emit("    int unknown_outputs;")
    emit("    unknown_outputs = 0;")
    for index, (name, width) in enumerate(ports):
        kind = kinds[name]
        valid = valids[name]
        emit("")
        emit(f"    mask = unknown_bits({scope}.{name}, {width});")
        emit("    if (mask != 0) begin")
        emit("      unknown_outputs++;")
        emit(f"      if (from[{index}] < 0) from[{index}] = cycle;")
        emit(f"      bits[{index}] |= mask;")
        emit(f"      if (armed_cycle < 0) settled[{index}] = cycle + 1;")
        emit(f"    end else if (from[{index}] >= 0) begin")
        emit(f"      close({index}, \"{name}\", \"{kind}\", \"{valid}\", {width}, cycle - 1);")
        emit("    end")
        if valid != "-":
            emit(f"    exposed = mask & qualified_bits({scope}.{valid}, {width}, {width // widths[valid]});")
            emit(f"    if (exposed != 0 && exposed_from[{index}] < 0) exposed_from[{index}] = cycle;")
            emit(f"    if (exposed == 0 && exposed_from[{index}] >= 0) begin")
            emit(f"      $display(\"{tag} exposed {name} {valid} cycles %0d %0d\", exposed_from[{index}], cycle - 1);")
            emit(f"      exposed_from[{index}] = -1;")
            emit("    end")
    if arguments.errors:
        emit("")
        emit("    // The bench may count each unknown output once a cycle. Its checks of the same edge run")
        emit("    // beside this block, so its count is read a picosecond later.")
        emit("    #0.001;")
        emit(f"    if ({arguments.errors} - errors_seen > unknown_outputs)")
        emit(f"      $display(\"{tag} bench %0d errors in cycle %0d with %0d outputs unknown\",")
        emit(f"               {arguments.errors} - errors_seen, cycle, unknown_outputs);")
        emit(f"    errors_seen = {arguments.errors};")
    emit("  end")
    emit("")
    emit("  final begin")
    for index, (name, width) in enumerate(ports):
        if kinds[name] == "control":
            emit(f"    $display(\"{tag} settled {name} cycle %0d\", settled[{index}]);")
    for index, (name, width) in enumerate(ports):
        emit(f"    if (from[{index}] >= 0) close({index}, \"{name}\", \"{kinds[name]}\", \"{valids[name]}\", {width}, cycle);")
        if valids[name] != "-":
            emit(f"    if (exposed_from[{index}] >= 0)")
            emit(f"      $display(\"{tag} exposed {name} {valids[name]} cycles %0d %0d\", exposed_from[{index}], cycle);")
    emit(f"    $display(\"{tag} end cycle %0d, {count} outputs watched\", cycle);")
    emit("  end")
    emit("")
    emit("endmodule")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
