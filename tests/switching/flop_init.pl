#!/usr/bin/env perl
# Start values for the flops without a reset

use strict;
use warnings;

my $models;
if (@ARGV && $ARGV[0] eq '--random') {
  shift @ARGV;
  $models = shift @ARGV;
}
my ($netlist, $include, $start_ns, $length_ns) = @ARGV;
die "usage: flop_init.pl [--random CELL_MODELS] NETLIST_FLAT INCLUDE_OUT START_NS LENGTH_NS\n"
  unless defined $length_ns;

open(my $in, '<', $netlist) or die "cannot read $netlist: $!\n";
my $text = do { local $/; <$in> };
close($in);

# Find the nets that tie cells hold high
my %high;
while ($text =~ /\bsg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(\s*([\w\$]+)\s*\)\s*\)/g) {
  $high{$1} = 1;
}

# Collect every flop and latch whose reset is tied high
my @cells;
my %types;
while ($text =~ /\b(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);/g) {
  my ($type, $name, $pins) = ($1, $2, $3);
  my %pin = $pins =~ /\.(\w+)\(\s*([\w\$\[\]]*)\s*\)/g;
  next unless exists $pin{RESET_B} && $high{$pin{RESET_B}};
  push @cells, $name;
  $types{$type} = 1;
}
die "no flop with its reset tied high found in $netlist\n" unless @cells;

# Collect the SRAMs, whose output registers hold X until their first read
my @srams = $text =~ /\bRM_IHPSG13_2P_\w+\s+(\S+)\s*\(/g;
die "no SRAM found in $netlist\n" unless @srams;
my $core = 'i_SRAM_2P_behavioral_bm_bist';

# Write the bench's include
# The reset inside each cell model (int_fwire_r, after the RESET_B inverter) is asserted, which clears the state
# of its primitive. Forcing Q instead would not last, because the cell drives its old X again on release and the
# core clock is stopped during reset, so no edge loads a known value in the meantime.
unless (defined $models) {
  open(my $out, '>', $include) or die "cannot write $include: $!\n";
  print $out "// Written by tests/switching/flop_init.pl from $netlist\n";
  print $out "initial begin\n  #$start_ns;\n";
  print $out "  force dut.$_.int_fwire_r = 1'b1;\n" for @cells;
  print $out "  #$length_ns;\n";
  print $out "  release dut.$_.int_fwire_r;\n" for @cells;
  for my $sram (@srams) {
    print $out "  dut.$sram.$core.dr_a_r = 0;\n  dut.$sram.$core.dr_b_r = 0;\n";
  }
  print $out "end\n";
  close($out);
  printf "%d flops and latches without a reset held in reset from %s ns for %s ns, %d SRAM output registers cleared\n",
    scalar(@cells), $start_ns, $length_ns, scalar(@srams);
  exit 0;
}

# Give the primitive of every flop and latch model its own clock and data nets
# Icarus joins a cell's delayed_CLK and delayed_D to the nets outside the cell, so a force on them would reach
# every cell on the same clock or data net. The buffers add the same delta cycle to clock and data.
open(my $model_in, '<', $models) or die "cannot read $models: $!\n";
my $library = do { local $/; <$model_in> };
close($model_in);
my %edited;
my @modules = split /(?=^module\s)/m, $library;
for my $module (@modules) {
  my ($module_name) = $module =~ /^module\s+(\w+)/;
  next unless defined $module_name;
  my $count = $module =~ s/^([ \t]*)(ihp_dff_r|ihp_latch_r) \((\w+), (\w+), (\w+), (\w+), /${1}wire int_fwire_start_clk, int_fwire_start_d;\n${1}buf (int_fwire_start_clk, ${5});\n${1}buf (int_fwire_start_d, ${6});\n${1}${2} (${3}, ${4}, int_fwire_start_clk, int_fwire_start_d, /mg;
  $edited{$module_name} = 1 if $count == 1;
}
for my $type (sort keys %types) {
  die "no single flop or latch primitive found in the model of $type in $models\n" unless $edited{$type};
}
open(my $model_out, '>', $models) or die "cannot write $models: $!\n";
print $model_out @modules;
close($model_out);

# Key every register by a hash of its instance name
# Its start value then depends only on its name and the seed, not on the netlist's order.
sub name_key {
  my $hash = 0x811c9dc5;
  for my $byte (unpack('C*', $_[0])) {
    $hash = (($hash ^ $byte) * 0x01000193) & 0xffffffff;
  }
  return sprintf("32'h%08x", $hash);
}

# Write the include for random start values
# A cell starting at 0 is held in reset, as in the zero run. A cell starting at 1 gets 1 on its own data net and a
# rising edge on its own clock net. Its data net is released a nanosecond after its clock net, so that the clock's
# return to the cell's own clock net never loads the released data. The seed comes from +flop_init_seed at run
# time, so one compile serves every seed.
my $release_ns = $length_ns - 1;
open(my $out, '>', $include) or die "cannot write $include: $!\n";
print $out <<"END";
// Written by tests/switching/flop_init.pl from $netlist
logic [31:0] flop_init_seed;
bit flop_init_value [0:$#cells];
int flop_init_ones;
int flop_init_list;
string flop_init_list_file;

function automatic logic [31:0] flop_init_word(input logic [31:0] key);
  logic [31:0] mix;
  mix = key ^ (flop_init_seed * 32'h9e3779b9);
  mix = (mix ^ (mix >> 16)) * 32'h85ebca6b;
  mix = (mix ^ (mix >> 13)) * 32'hc2b2ae35;
  return mix ^ (mix >> 16);
endfunction

initial begin
  if (!\$value\$plusargs("flop_init_seed=%d", flop_init_seed)) begin
    \$display("ERROR 0.000 us: random start values without +flop_init_seed");
    \$display("SWITCHING FAIL (1 errors)");
    \$finish;
  end
END

# Draw the values
for my $i (0 .. $#cells) {
  printf $out "  flop_init_value[%d] = flop_init_word(%s) & 1;\n", $i, name_key($cells[$i]);
}
print $out <<"END";
  flop_init_ones = 0;
  for (int i = 0; i <= $#cells; i++) flop_init_ones += flop_init_value[i];
  \$display("start values from seed %0d: %0d of ${\ scalar(@cells)} flops and latches without a reset at 1, ${\ scalar(@srams)} SRAMs' output registers random",
            flop_init_seed, flop_init_ones);
END

# List them
print $out "  if (\$value\$plusargs(\"flop_init_list=%s\", flop_init_list_file)) begin\n";
print $out "    flop_init_list = \$fopen(flop_init_list_file, \"w\");\n";
print $out "    \$fdisplay(flop_init_list, \"# start values from seed %0d\", flop_init_seed);\n";
for my $i (0 .. $#cells) {
  print $out "    \$fdisplay(flop_init_list, \"%0d $cells[$i]\", flop_init_value[$i]);\n";
}
print $out "  end\n";

# Load them
print $out "  #$start_ns;\n";
for my $i (0 .. $#cells) {
  my $cell = "dut.$cells[$i]";
  print $out "  if (flop_init_value[$i]) begin\n";
  print $out "    force $cell.int_fwire_start_d = 1'b1;\n    force $cell.int_fwire_start_clk = 1'b0;\n";
  print $out "  end else begin\n    force $cell.int_fwire_r = 1'b1;\n  end\n";
}
print $out "  #1;\n";
for my $i (0 .. $#cells) {
  print $out "  if (flop_init_value[$i]) force dut.$cells[$i].int_fwire_start_clk = 1'b1;\n";
}
print $out "  #$release_ns;\n";
for my $i (0 .. $#cells) {
  print $out "  if (flop_init_value[$i]) release dut.$cells[$i].int_fwire_start_clk;\n";
  print $out "  else release dut.$cells[$i].int_fwire_r;\n";
}

# Fill the SRAM output registers
for my $sram (@srams) {
  for my $port ('a', 'b') {
    my $register = "$sram.$core.dr_${port}_r";
    printf $out "  dut.%s = flop_init_word(%s);\n", $register, name_key($register);
    print $out "  if (flop_init_list) \$fdisplay(flop_init_list, \"%08h $register\", dut.$register);\n";
  }
}
print $out "  #1;\n";
for my $i (0 .. $#cells) {
  print $out "  if (flop_init_value[$i]) release dut.$cells[$i].int_fwire_start_d;\n";
}
print $out "  if (flop_init_list) \$fclose(flop_init_list);\n";
print $out "end\n";
close($out);
printf "%d flops and latches without a reset and %d SRAMs get random start values from %s ns, " .
  "their models edited in %s\n", scalar(@cells), scalar(@srams), $start_ns, $models;
