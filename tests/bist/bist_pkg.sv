// Memory access record

`timescale 1ns/1ps

package bist_pkg;

  bit counting;
  string names [$];
  int words [$];
  int writes [$];
  int reads [$];
  int words_written [$];
  int words_read [$];
  bit last_written [$];
  bit last_read [$];

  // Enter a memory and return its index
  function automatic int enter(string name, int depth);
    names.push_back(name);
    words.push_back(depth);
    writes.push_back(0);
    reads.push_back(0);
    words_written.push_back(0);
    words_read.push_back(0);
    last_written.push_back(1'b0);
    last_read.push_back(1'b0);
    return names.size() - 1;
  endfunction

endpackage
