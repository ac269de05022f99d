`timescale 1ns/1ps

// What the macro models saw, for the testbench to read
package sram_probe_pkg;

  localparam int MAX_INSTANCES = 16;

  // Loops longer than one 32-cycle frame are not read-modify-write loops
  localparam int LOOP_WINDOW_CYCLES = 32;

  bit recording = 1'b0;
  real core_period_ns = 8.533;

  int instances = 0;
  string instance_path [MAX_INSTANCES];
  int loop_min [MAX_INSTANCES];
  int loop_max [MAX_INSTANCES];
  longint loop_pairs [MAX_INSTANCES];
  longint lone_writes [MAX_INSTANCES];
  longint port_a_reads [MAX_INSTANCES];
  longint port_b_writes [MAX_INSTANCES];
  longint port_a_writes [MAX_INSTANCES];
  longint port_b_reads [MAX_INSTANCES];

  function automatic int register_instance(string path);
    int id;
    id = instances;
    if (id >= MAX_INSTANCES) begin
      $error("sram_probe_pkg: more than %0d macro instances", MAX_INSTANCES);
      return MAX_INSTANCES - 1;
    end
    instances++;
    instance_path[id] = path;
    loop_min[id] = 2 ** 30;
    loop_max[id] = -1;
    return id;
  endfunction

endpackage

// Behavioural model of RM_IHPSG13_2P_512x32_c2_bm_bist for the testbench.
// The testbench may not look inside the design, yet it must show the
// read-modify-write loop latency at the macro pins, so this model stands in
// for the kit's model and reports what it sees through sram_probe_pkg.
// Function follows the kit's datasheet and its ideal behavioural model: a
// read is sampled on the rising edge with MEN and REN and its data appears on
// DOUT after that edge, a write merges DIN under the bit mask BM, and WEN with
// REN on one port is a write-through that returns the new word. A port A read
// and a port B write of the same address at the same edge return the old word,
// as the kit's model does (the array is updated after all reads of the edge).
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  import sram_probe_pkg::*;

  logic [31:0] memory [0:511];
  logic [31:0] a_read_data;
  logic [31:0] b_read_data;

  int id;
  realtime read_time [0:511];
  bit read_pending [0:511];

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

  initial begin
    id = register_instance($sformatf("%m"));
    foreach (read_pending[i])
      read_pending[i] = 1'b0;
  end

  function automatic int cycles_between(realtime earlier, realtime later);
    return int'((later - earlier) / core_period_ns);
  endfunction

  // Port A
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b0)
      $error("%m: A_BIST_EN is not 0 at an A_CLK edge");
    if (A_MEN === 1'b1 && A_DLY !== 1'b1)
      $error("%m: access on port A with A_DLY not tied to 1");
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_REN)
        a_read_data <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (recording) begin
        port_a_writes[id]++;
        read_pending[A_ADDR] = 1'b0;
      end
    end else if (A_MEN && A_REN) begin
      a_read_data <= memory[A_ADDR];
      if (recording) begin
        port_a_reads[id]++;
        read_time[A_ADDR] = $realtime;
        read_pending[A_ADDR] = 1'b1;
      end
    end
  end

  // Port B
  always @(posedge B_CLK) begin
    if (B_BIST_EN !== 1'b0)
      $error("%m: B_BIST_EN is not 0 at a B_CLK edge");
    if (B_MEN === 1'b1 && B_DLY !== 1'b1)
      $error("%m: access on port B with B_DLY not tied to 1");
    if (B_MEN && B_WEN) begin
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
      if (B_REN)
        b_read_data <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
      if (recording) begin
        int loop;
        port_b_writes[id]++;
        loop = cycles_between(read_time[B_ADDR], $realtime);
        if (read_pending[B_ADDR] && loop <= LOOP_WINDOW_CYCLES) begin
          loop_pairs[id]++;
          if (loop < loop_min[id])
            loop_min[id] = loop;
          if (loop > loop_max[id])
            loop_max[id] = loop;
        end else begin
          lone_writes[id]++;
        end
        read_pending[B_ADDR] = 1'b0;
      end
    end else if (B_MEN && B_REN) begin
      b_read_data <= memory[B_ADDR];
      if (recording)
        port_b_reads[id]++;
    end
  end

endmodule
